=========================================
Piombino-REN Interface Specification
=========================================

Piombino-REN renames up to six instructions a cycle for the server core. Its top
level, ``ren_top``, holds the rename pipeline, the map tables, the register
port and eight copies of the hardened slice ``ren_slice``, each of which owns
44 of the 352 physical registers. This specification gives what you see at
every port of both levels and at every register of the register port, and the
outcome wherever two requests meet on one register or resource. The behaviour
behind the ports and the pipeline timing are given in the *Piombino-REN Rename
Unit Plan*.

Conventions
===========

Buses are listed LSB first. A physical register is 9 bits,
``{slice[2:0], index[5:0]}``, with ``index < REGS_PER_SLICE`` (44). The code
``9'h1FF`` means no register. An architectural register is 5 bits.

Every transfer on ``core_clk`` is sampled at the rising edge. A cycle number
*x* is the ``core_clk`` cycle in which a signal is at the unit's pins. In the
slice sections, *t* is the cycle in which a signal is at the slice's pins.

A protocol error is a use of a port that this specification forbids. The
testbench asserts on every protocol error in its own stimulus, and the unit's
behaviour after one is not specified unless a rule says otherwise. A valid tag,
lane or broadcast entry that names an index at or above ``REGS_PER_SLICE`` is a
protocol error. Slices ignore such tags and broadcast entries, and the outcome
of such a commit lane is not specified.

Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation. ``scan_en``
is also the test enable of every clock gate, so at 1 it clocks every gated
register in every cycle.

Top ports
=========

+--------------------+-----+-------+-----------+-----------------------------------+
| Port               | Dir | Width | Clock     | Function                          |
+====================+=====+=======+===========+===================================+
| ``core_clk``       | in  | 1     |           | Core clock, 937 ps                |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``reg_clk``        | in  | 1     |           | Register port clock, 4.0 ns,      |
|                    |     |       |           | asynchronous to ``core_clk``      |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rst_core_n``     | in  | 1     | async     | Core domain reset, active low     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rst_reg_n``      | in  | 1     | async     | Register domain reset, active low |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dec_valid``      | in  | 1     | core_clk  | Decode group valid                |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dec_ready``      | out | 1     | core_clk  | Unit accepts a decode group       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dec_group``      | in  | 184   | core_clk  | Six decode slots and parity       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dsp_valid``      | out | 1     | core_clk  | Renamed group valid               |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dsp_ready``      | in  | 1     | core_clk  | Dispatch accepts the group        |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dsp_group``      | out | 282   | core_clk  | Six renamed slots                 |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``iss_tag``        | in  | 160   | core_clk  | 16 issue lanes, one source each   |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``cmt_prev``       | in  | 80    | core_clk  | 8 commit lanes, previous mapping  |
|                    |     |       |           | of each committed destination     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``cmt_flush``      | in  | 1     | core_clk  | Exception flush after this        |
|                    |     |       |           | cycle's lanes                     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``bru_valid``      | in  | 1     | core_clk  | One branch resolved               |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``bru_mispredict`` | in  | 1     | core_clk  | The branch was mispredicted       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``bru_ckpt``       | in  | 6     | core_clk  | Checkpoint index of the branch    |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_req``         | in  | 1     | reg_clk   | Register access request           |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_ack``         | out | 1     | reg_clk   | Access done                       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_write``       | in  | 1     | reg_clk   | 1 for a write                     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_addr``        | in  | 4     | reg_clk   | Register address                  |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_wdata``       | in  | 32    | reg_clk   | Write data                        |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_rdata``       | out | 32    | reg_clk   | Read data, valid with ``rp_ack``  |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_en``        | in  | 1     |           | Scan shift enable, also the test  |
|                    |     |       |           | enable of every clock gate        |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_mode``      | in  | 1     |           | Scan mode                         |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_in``        | in  | 8     |           | Chain inputs, not read by the RTL |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_out``       | out | 8     |           | Chain outputs, tied low in the RTL|
+--------------------+-----+-------+-----------+-----------------------------------+

Decode group
------------

Slot *s* (0 to 5) occupies ``dec_group[27*s +: 27]``.

+---------+----------------+-------------------------------------------------+
| Bits    | Field          | Meaning                                         |
+=========+================+=================================================+
| 0       | ``valid``      | Slot holds an instruction                       |
+---------+----------------+-------------------------------------------------+
| 1       | ``branch``     | Branch, takes a checkpoint                      |
+---------+----------------+-------------------------------------------------+
| 2       | ``may_except`` | Instruction that can raise an exception         |
+---------+----------------+-------------------------------------------------+
| 3       | ``dst_valid``  | Has a destination                               |
+---------+----------------+-------------------------------------------------+
| 8:4     | ``dst``        | Architectural destination                       |
+---------+----------------+-------------------------------------------------+
| 9       | ``src0_valid`` | Source 0 present                                |
+---------+----------------+-------------------------------------------------+
| 14:10   | ``src0``       | Architectural source 0                          |
+---------+----------------+-------------------------------------------------+
| 15      | ``src1_valid`` | Source 1 present                                |
+---------+----------------+-------------------------------------------------+
| 20:16   | ``src1``       | Architectural source 1                          |
+---------+----------------+-------------------------------------------------+
| 21      | ``src2_valid`` | Source 2 present                                |
+---------+----------------+-------------------------------------------------+
| 26:22   | ``src2``       | Architectural source 2                          |
+---------+----------------+-------------------------------------------------+

Bits ``dec_group[183:162]`` are parity. Parity bit *i* (``dec_group[162+i]``,
*i* = 0 to 21) is even parity over every bit *j* < 162 with *j* mod 22 = *i*,
so the XOR of those bits and the parity bit is 0. A taken group with any parity
error is counted once in ``PARITY_ERRORS`` and is still renamed.

An invalid slot is ignored, and its other bits only count for parity. Valid
slots need not be contiguous, and a slot with ``valid`` = 0 and ``branch`` = 1
is not a branch. A group with no valid slot is still taken, and it reaches
``dsp_`` with every slot invalid. A group with more than one valid branch is
cut before its second and every later branch. The parts keep their slot
positions and are renamed in successive cycles. A group with one branch is not
cut.

A group is taken in a cycle in which ``dec_valid`` and ``dec_ready`` are both
high. Keep ``dec_group`` stable while ``dec_valid`` is high and ``dec_ready`` is
low, except that you withdraw a wrong-path group from the cycle after a
mispredict or flush at the pins. ``dec_ready`` is a flop output, and it is low
in the following cases:

- while the group in the decode stage still has parts left to rename, so a cut
  group is taken whole before the next one
- while a taken group waits in the skid register behind a group that cannot
  move on, because the allocation buffer holds too few registers for its
  destinations, a branch group has reached the checkpoint limit, or dispatch
  is holding renamed groups back
- in the cycle after every cycle with ``bru_valid & bru_mispredict`` or
  ``cmt_flush`` at the pins, ignored ones included but for those before
  ``dec_ready`` first rises after reset, and then until the recovery or flush
  sequence ends
- from the reset until the reset sequence ends, as given under Resets

Dispatch group
--------------

Slot *s* occupies ``dsp_group[47*s +: 47]``, at the same position as its
decode slot.

+---------+------------------------+------------------------------------------+
| Bits    | Field                  | Meaning                                  |
+=========+========================+==========================================+
| 0       | ``valid``              | Slot holds an instruction                |
+---------+------------------------+------------------------------------------+
| 9:1     | ``src0``               | Physical source 0, ``9'h1FF`` if absent  |
+---------+------------------------+------------------------------------------+
| 18:10   | ``src1``               | Physical source 1, ``9'h1FF`` if absent  |
+---------+------------------------+------------------------------------------+
| 27:19   | ``src2``               | Physical source 2, ``9'h1FF`` if absent  |
+---------+------------------------+------------------------------------------+
| 36:28   | ``new``                | New destination register, ``9'h1FF`` if  |
|         |                        | none                                     |
+---------+------------------------+------------------------------------------+
| 45:37   | ``prev``               | Previous mapping of the destination,     |
|         |                        | ``9'h1FF`` if no destination             |
+---------+------------------------+------------------------------------------+
| 46      | ``released_at_rename`` | Always 0 in this version                 |
+---------+------------------------+------------------------------------------+

An invalid slot is all zeros, and ``dsp_group`` carries meaning only while
``dsp_valid`` is high. A renamed group is handed over in a cycle in which
``dsp_valid`` and ``dsp_ready`` are both high. Until then it stays on ``dsp_``
with ``dsp_group`` stable, unless a mispredict or flush squashes it.
``RENAMED`` counts the valid slots of every group handed over. The cycles from
a decode handshake to ``dsp_`` are given in the plan, section Pipeline.

Issue tags
----------

Lane *l* (0 to 15) occupies ``iss_tag[10*l +: 10]``, with bit 0 valid and bits
9:1 the register. Each valid lane lowers one consumer count by one, and several
lanes may name one register in a cycle. You send at most one tag for each
physical source of a handed-over instruction, from the cycle after its group's
handshake on ``dsp_`` and no later than the cycle in which the instruction
commits. From the cycle after a mispredict or flush at the pins, no lane
carries a squashed instruction. A tag that would take a count below zero is a
protocol error, and the slice then holds the count at 0.

Commit lanes and exception flush
--------------------------------

Lane *l* (0 to 7) occupies ``cmt_prev[10*l +: 10]``, with the layout of an
issue lane. Each valid lane carries the ``prev`` field of one committed
instruction's ``dsp_`` slot. The lanes of a cycle are in program order with
lane 0 the oldest, and valid lanes need not be contiguous. Instructions without
a destination have no lane. An instruction commits from the cycle after its
group's handshake on ``dsp_``, and a branch must be resolved on ``bru_`` before
any younger instruction commits.

You send a lane for a mapping that was released early too, because the
committed map must learn every committed redefinition. The unit then skips the
free.

``cmt_flush`` squashes all in-flight work after the same cycle's lanes, and
the unit rebuilds the speculative map from the committed map. It is legal only
when nothing is in flight, or when the oldest uncommitted instruction is a
branch or may-except slot. The testbench asserts this rule on its stimulus.
``FLUSHES`` counts each flush.

Branch resolution
-----------------

``bru_valid`` resolves one branch a cycle by its checkpoint index
``bru_ckpt``. With ``bru_mispredict`` = 1 the unit restores checkpoint *k* and
squashes every younger instruction, and with ``bru_mispredict`` = 0 it marks
the checkpoint resolved. Indices are given out in order, one for each renamed
group that holds a branch, from 0 after reset or an exception flush and from
*k* + 1 after a mispredict of *k*. You learn a branch's index by counting the
branch groups handed over on ``dsp_``, and you resolve it from the cycle after
that handshake. Resolutions in the ten cycles after ``cmt_flush`` are ignored
(see Requests that meet). Outside those cycles, a resolution must name an
active checkpoint that has not been resolved. ``bru_mispredict`` and ``bru_ckpt`` are ignored while ``bru_valid``
is low. ``MISPREDICTS`` counts every cycle with ``bru_valid`` and
``bru_mispredict`` high, including mispredicts that are ignored.

Register port
=============

The port uses a four-phase handshake on ``reg_clk``.

1. You raise ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata``
   stable.
2. The unit performs the access in the ``core_clk`` domain and raises
   ``rp_ack``, with ``rp_rdata`` valid for a read.
3. You drop ``rp_req``.
4. The unit drops ``rp_ack`` at the next rising edge of ``reg_clk``. You may
   then raise the next request.

Keep ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable from the rise of
``rp_req`` until ``rp_ack`` rises. ``rp_rdata`` stays valid while ``rp_ack`` is
high, and a write returns the register's value from before the write. An
access takes at least five ``reg_clk`` cycles from ``rp_req`` to ``rp_ack``,
and its latency is otherwise not fixed. The unit starts a new request once the
core side has seen the previous one drop, so you need no gap between accesses.
The figures in ``reg_clk`` cycles hold for the rated periods, 937 ps for
``core_clk`` and 4.0 ns for ``reg_clk``.

``reg_clk`` may stop while ``rp_req`` and ``rp_ack`` are low. Renaming goes on,
and the port works again once ``reg_clk`` runs.

+------+-------------------+--------+-------+---------------------------------------+
| Addr | Name              | Access | Reset | Meaning                               |
+======+===================+========+=======+=======================================+
| 0    | ``CONTROL``       | RW     | 1     | Bit 0 release enable. Other bits read |
|      |                   |        |       | 0                                     |
+------+-------------------+--------+-------+---------------------------------------+
| 1    | ``CKPT_LIMIT``    | RW     | 64    | Bits [6:0], 1 to 64. A write is       |
|      |                   |        |       | judged on all 32 bits, and a value of |
|      |                   |        |       | 0 or above 64 is ignored              |
+------+-------------------+--------+-------+---------------------------------------+
| 2    | ``STATUS``        | RO     |       | Bits [6:0] active checkpoints, bit 8  |
|      |                   |        |       | a recovery, flush or reset sequence   |
|      |                   |        |       | under way. Other bits read 0          |
+------+-------------------+--------+-------+---------------------------------------+
| 3    | ``RELEASES``      | RW     | 0     | Early releases applied                |
+------+-------------------+--------+-------+---------------------------------------+
| 4    | ``PARITY_ERRORS`` | RW     | 0     | Taken decode groups with a parity     |
|      |                   |        |       | error                                 |
+------+-------------------+--------+-------+---------------------------------------+
| 5    | ``RENAMED``       | RW     | 0     | Valid slots handed over on ``dsp_``   |
+------+-------------------+--------+-------+---------------------------------------+
| 6    | ``MISPREDICTS``   | RW     | 0     | Mispredicts at the pins               |
+------+-------------------+--------+-------+---------------------------------------+
| 7    | ``FLUSHES``       | RW     | 0     | Exception flushes                     |
+------+-------------------+--------+-------+---------------------------------------+
| 8-15 |                   |        |       | Read 0, writes ignored                |
+------+-------------------+--------+-------+---------------------------------------+

An active checkpoint is one that a renamed group has taken and that has neither
retired nor been discarded by a mispredict or flush. The counters at addresses 3 to 7 are
32 bits and wrap, and a write of any value clears one.

The unit performs each access in one ``core_clk`` cycle. A change of
``CONTROL`` applies to the groups broadcast after that cycle, squashed groups
and groups with no valid slot included, and the slices go on releasing under the old value until the first
such group reaches them. A new ``CKPT_LIMIT`` applies to the branch groups
renamed after that cycle. Lowering it below the active count discards nothing,
and branch groups then stall until enough checkpoints retire.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low and independent.
Each raw reset goes through two flops of its own domain that sample it as data,
so the clock must run during reset, and you hold a raw reset low for at least
two cycles of its own clock. Each side of the register port sends an up flag to
the other and raises it only after the other side has reported seeing it down,
so a reset of any length on one side is seen by the other.

Core domain
-----------

A reset of the core domain alone resets the rename state, ``CONTROL``,
``CKPT_LIMIT`` and the counters. ``dec_ready`` and ``dsp_valid`` are low from
the fourth rising edge of ``core_clk`` at which ``rst_core_n`` is low. Cycle 1
after the reset is the cycle whose closing edge is the first to sample
``rst_core_n`` high. Transfers at ``iss_``, ``cmt_`` and ``bru_`` before cycle
4 are dropped and counted nowhere.

The unit then runs the reset sequence, which is a flush beat and keep beats
carrying the committed map at its reset value. ``dec_ready`` rises once the
speculative map is loaded. From then on architectural register *a* maps to
``{slice a/4, index a%4}`` in both maps, those 32 registers are
never-release-early, and every other register is free. Transfers at ``iss_``,
``cmt_`` and ``bru_`` are ignored until the cycle in which ``dec_ready`` first
rises, and only ``MISPREDICTS`` counts the ignored mispredicts, from cycle 4.
From that cycle on every transfer is taken. You start afresh, with no
instruction in flight.

A core reset drops the register access in flight. ``rp_ack`` falls within
five ``reg_clk`` cycles of ``rst_core_n`` falling and stays low until the core
side is out of reset. An access whose ``rp_ack`` rose in that window may have
been performed before the reset. If ``rp_req`` is still high once the core side
is out of reset, the unit performs the access again against the reset values,
so a write held through the reset takes effect after it.

Register domain
---------------

A reset of the register domain alone resets the port's handshake and
``rp_rdata``. ``rp_ack`` is low from the third rising edge of ``reg_clk`` at
which ``rst_reg_n`` is low. The core domain keeps every register and counter,
and renaming goes on. A write that the core side has already taken completes,
even when its acknowledge is lost. A request raised in the first ``reg_clk``
cycle after the reset waits until the port is up again and is then performed.

Bench runs
----------

Each reset case is covered by the bench runs below, named by their plusargs.
Every run starts with a reset of both domains, and the testbench checks the
register rules, the maps and the leak invariant in every cycle of every run.
``+test=reset_ports`` is listed as an extra bench in the top's sign-off
configuration, because ``design.json`` holds the twelve runs that the bench
allows. The sign-off runs an extra bench in its coverage and mutant checks, but
not in its bench check.

+--------------------------------------+-------------------------+--------------------------------------+
| Case                                 | Run                     | Checked                              |
+======================================+=========================+======================================+
| Both domains at power-on             | Every run               | ``dec_ready`` and ``dsp_valid`` low  |
|                                      |                         | from the sixth edge in reset, first  |
|                                      |                         | groups against the reset map         |
+--------------------------------------+-------------------------+--------------------------------------+
| Core reset alone, just after eight   | ``+test=reset_core``    | ``rp_ack`` low in reset,             |
| commit lanes, with a register read   |                         | ``CKPT_LIMIT`` reads 64 and          |
| raised during it                     |                         | ``CONTROL`` 1, map probed            |
+--------------------------------------+-------------------------+--------------------------------------+
| Core reset alone in mid-traffic      | ``+test=reset_core``,   | Traffic resumes against the reset    |
|                                      | ``+test=reset_ports``   | map, counters, leak check            |
+--------------------------------------+-------------------------+--------------------------------------+
| Core reset with a read acknowledged  | ``+test=reset_ports``   | ``rp_ack`` low by the fifth          |
| and ``rp_req`` held high             |                         | ``reg_clk`` edge, read performed     |
|                                      |                         | again and returns 64                 |
+--------------------------------------+-------------------------+--------------------------------------+
| Core reset with a write in flight    | ``+test=reset_ports``   | Write performed again after the      |
| and ``rp_req`` held high             |                         | reset and read back                  |
+--------------------------------------+-------------------------+--------------------------------------+
| Register access in the first         | ``+test=reset_core``    | ``CONTROL`` reads 1                  |
| ``reg_clk`` cycle after a core reset |                         |                                      |
+--------------------------------------+-------------------------+--------------------------------------+
| Decode group at the pins in cycle 1  | Every run               | Not taken, ``dec_ready`` low in      |
| after a core reset                   |                         | cycles 1 and 2                       |
+--------------------------------------+-------------------------+--------------------------------------+
| Issue tags, commit lanes, a          | ``+test=reset_ports``   | ``dec_ready`` rises in the same      |
| mispredict and ``cmt_flush`` in      |                         | cycle as without them, counters 0,   |
| cycle 1 after a core reset           |                         | both maps probed, leak check         |
+--------------------------------------+-------------------------+--------------------------------------+
| ``cmt_flush`` in cycle 6 of the      | ``+test=reset_ports``   | ``dec_ready`` rises in the same      |
| reset sequence                       |                         | cycle as without it, ``FLUSHES`` 0   |
+--------------------------------------+-------------------------+--------------------------------------+
| Issue tags and commit lanes in every | ``+test=reset_ports``   | ``MISPREDICTS`` counts cycles 4 to   |
| cycle of the reset sequence,         |                         | 6, both maps probed, leak check      |
| mispredicts in cycles 1 to 6 and     |                         |                                      |
| resolutions after                    |                         |                                      |
+--------------------------------------+-------------------------+--------------------------------------+
| Register-domain reset alone, in      | ``+test=reset_reg``     | ``rp_ack`` low from the fourth edge, |
| mid-traffic, with a read in flight   |                         | renaming goes on, counters kept      |
+--------------------------------------+-------------------------+--------------------------------------+
| Register-domain reset after the core | ``+test=reset_ports``   | ``rp_ack`` stays low, the write      |
| side took a write                    |                         | completes                            |
+--------------------------------------+-------------------------+--------------------------------------+
| Register access in the first         | ``+test=reset_reg``,    | Performed, ``CKPT_LIMIT`` keeps its  |
| ``reg_clk`` cycle after a            | ``+test=reset_ports``   | value                                |
| register-domain reset                |                         |                                      |
+--------------------------------------+-------------------------+--------------------------------------+

On the RTL at commit ``0843e6d``, ``+test=reset_ports`` failed in its last two
phases: a ``cmt_flush`` in the reset sequence restarted the sequence and was
counted in ``FLUSHES``, and commit lanes from cycle 4 on freed registers of the
committed map. The RTL now ignores these transfers until ``dec_ready`` first
rises, and the run passes.

Slice ports
===========

``clk`` is ``core_clk``, and ``rst_n`` is a registered copy of the top's
synchronized core reset, synchronous and active low. Every input is registered
at the slice edge, ``rst_n`` included, so the slice resets at the second rising
edge of ``clk`` at which ``rst_n`` is low. Every output is driven from a
register and is low in reset.

+---------------------+-----+-------+-------------------------------------------+
| Port                | Dir | Width | Function                                  |
+=====================+=====+=======+===========================================+
| ``clk``             | in  | 1     | ``core_clk``                              |
+---------------------+-----+-------+-------------------------------------------+
| ``rst_n``           | in  | 1     | Synchronous reset, active low             |
+---------------------+-----+-------+-------------------------------------------+
| ``slice_id``        | in  | 3     | Slice number, tied at the top             |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_en``         | in  | 1     | Scan shift enable                         |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_mode``       | in  | 1     | Scan mode, not read by the RTL            |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_in``         | in  | 2     | Chain inputs, not read by the RTL         |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_out``        | out | 2     | Chain outputs, tied low in the RTL        |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_group``        | in  | 1     | Beat carries a renamed group              |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_restore``      | in  | 1     | Restore checkpoint ``bc_ckpt``            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_flush``        | in  | 1     | Exception flush                           |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_keep``         | in  | 1     | Allocate the registers in ``bc_new`` as   |
|                     |     |       | NRE after a flush                         |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_rel_enable``   | in  | 1     | Release enable, taken on group beats only |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_src``          | in  | 162   | Source registers, slot *s* source *n* at  |
|                     |     |       | ``[27*s + 9*n +: 9]``                     |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_new``          | in  | 54    | New destination of slot *s* at            |
|                     |     |       | ``[9*s +: 9]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_new_mark``     | in  | 6     | Slot *s*'s new destination becomes NRE    |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_prev``         | in  | 54    | Previous mapping of slot *s* at           |
|                     |     |       | ``[9*s +: 9]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_prev_mark``    | in  | 6     | Slot *s*'s previous mapping was live      |
|                     |     |       | before a marking slot                     |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_arch``         | in  | 30    | Architectural destination of slot *s* at  |
|                     |     |       | ``[5*s +: 5]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_mark_any``     | in  | 1     | Group has a marking slot                  |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_ckpt_write``   | in  | 1     | Group writes checkpoint ``bc_ckpt``       |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_branch_slot``  | in  | 3     | Slot of the group's branch                |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_ckpt``         | in  | 6     | Checkpoint index to write, or the index   |
|                     |     |       | to restore in a restore beat              |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_ckpt_map``     | in  | 36    | Mapping of architectural register 4s + a  |
|                     |     |       | at ``[9*a +: 9]``, after the branch slot  |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_retire``       | in  | 1     | Retire checkpoint ``bc_retire_ckpt``      |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_retire_ckpt``  | in  | 6     | Index of the oldest active checkpoint     |
+---------------------+-----+-------+-------------------------------------------+
| ``iss_tag``         | in  | 160   | Issue lanes, top layout                   |
+---------------------+-----+-------+-------------------------------------------+
| ``cmt_prev``        | in  | 80    | Commit lanes, top layout                  |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_valid``     | out | 2     | Offer *o* valid                           |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_index``     | out | 12    | Index of offer *o* at ``[6*o +: 6]``      |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_released``  | out | 2     | ``released`` bit of offer *o*             |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_credit``    | in  | 2     | Queue entries freed this cycle, 0 to 2    |
+---------------------+-----+-------+-------------------------------------------+
| ``lookup_valid``    | out | 8     | Commit lane *l* named this slice          |
+---------------------+-----+-------+-------------------------------------------+
| ``lookup_arch``     | out | 40    | Architectural register of lane *l* at     |
|                     |     |       | ``[5*l +: 5]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``lookup_succ``     | out | 72    | Successor register of lane *l* at         |
|                     |     |       | ``[9*l +: 9]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``restore_valid``   | out | 1     | Restore data valid, one-cycle pulse       |
+---------------------+-----+-------+-------------------------------------------+
| ``restore_map``     | out | 36    | Restored mapping of architectural         |
|                     |     |       | register 4s + a at ``[9*a +: 9]``         |
+---------------------+-----+-------+-------------------------------------------+
| ``release_count``   | out | 6     | Early releases applied in the previous    |
|                     |     |       | cycle                                     |
+---------------------+-----+-------+-------------------------------------------+

Broadcast beats
---------------

A beat is the set of ``bc_`` inputs in one cycle. A slice acts on a register
only when the register's slice field equals ``slice_id``. The slice counts
every entry of ``bc_src`` alike, so the order of the 18 entries carries no
meaning for it. In ``bc_new``, ``bc_prev`` and ``bc_src`` the code ``9'h1FF``
means none. A beat with all of ``bc_group``, ``bc_restore``, ``bc_flush``,
``bc_keep`` and ``bc_retire`` low is idle.

+-------------------+----------------------------------------------------------+
| Beat              | Fields used and effect                                   |
+===================+==========================================================+
| Group             | ``bc_src``, ``bc_new``, ``bc_prev``, ``bc_arch``, the    |
|                   | marking fields, ``bc_rel_enable``. With                  |
|                   | ``bc_ckpt_write`` it also writes checkpoint ``bc_ckpt``  |
|                   | with ``bc_ckpt_map`` as of slot ``bc_branch_slot``, and  |
|                   | the slice's youngest pointer becomes ``bc_ckpt``. A      |
|                   | squashed group carries only ``bc_new`` and               |
|                   | ``bc_rel_enable``, and writes no checkpoint              |
+-------------------+----------------------------------------------------------+
| Restore           | ``bc_ckpt`` = *k*                                        |
+-------------------+----------------------------------------------------------+
| Flush             | Clears the rename state. No other beat kind shares it    |
+-------------------+----------------------------------------------------------+
| Keep              | Up to six registers in ``bc_new`` become allocated with  |
|                   | count 7. The keep beats follow the flush beat with no    |
|                   | gap                                                      |
+-------------------+----------------------------------------------------------+
| Retire            | ``bc_retire_ckpt``. May share any other beat, one a beat |
|                   | at most, in order                                        |
+-------------------+----------------------------------------------------------+

A slot's destination may be the previous mapping of a later slot of the same
group, because the top passes in-group bypass. The register is then allocated
and redefined in the same beat, with ``succ`` and ``arch`` from the later
slot, and its marking follows ``bc_new_mark``.

The checkpoint word of macro A holds the free bits at
``[REGS_PER_SLICE-1:0]`` and mappings 0 and 1 at
``[REGS_PER_SLICE+17:REGS_PER_SLICE]``. Macro B holds the NRE bits and
mappings 2 and 3 in the same places. The slice writes the word into the macros
one cycle after it updates its state.

The top sends no group beat for four cycles after a restore beat, other than
the squashed group that shares it, and no retire beat until the recovery ends.

Offers and credits
------------------

In every cycle a slice offers up to two registers that are free and not
offered. Offer 0 carries the lowest such index and offer 1 the highest. When
only one register qualifies, or only one credit is left, only offer 0 is made.
Each offer takes one credit. The credit counter is 8 after reset, falls by one
for each offer and rises by ``offer_credit`` each cycle. The top never returns
more credits than it has taken offers from the queue. An offered register gets
``offered`` = 1 and is sent with its ``released`` bit. A register freed in a
cycle can be offered from the next cycle.

The slice holds its offers from reset until the reset's flush beat has been
registered, and in every cycle in which a flush or keep beat is in its input
registers. Because the keep beats follow the flush beat with no gap, the hold
lasts from the flush beat until the last keep beat has been applied.

Lookups
-------

For each commit lane that names a register of this slice, the slice drives
``lookup_valid``, ``lookup_arch`` and ``lookup_succ`` in *t* + 2. The pair is
``arch_old`` and ``succ_old`` if the register is released as that lane sees
it, otherwise ``arch`` and ``succ``. Lanes naming other slices give zeros, so
the top can OR the eight slices.

Restore return
--------------

For a restore beat in *t*, ``restore_valid`` is high for one cycle in *t* + 3
and ``restore_map`` holds the four mappings of the restored checkpoint.

Release count
-------------

``release_count`` gives the number of early releases applied in the previous
cycle. The top registers each slice's count where it arrives, adds the eight
and registers the sum before it reaches ``RELEASES``, so the counter takes a
release three cycles after the slice applies it.

Requests that meet
==================

The tables give the outcome wherever two requests can meet on one register or
resource in one cycle, or over the cycles of a sequence. Requests that meet a
reset are given under Resets. Cycles are those at the unit's pins in the first
table and at the slice's pins in the second.

At the unit's pins
------------------

+-------------------------------+--------------------------------------------+
| Requests                      | Outcome                                    |
+===============================+============================================+
| Mispredict or flush, and a    | The group is squashed with every group     |
| decode handshake in the same  | not yet handed over, and never reaches     |
| cycle                         | ``dsp_``                                   |
+-------------------------------+--------------------------------------------+
| Mispredict or flush, and a    | The group counts as handed over and in     |
| ``dsp_`` handshake in the     | ``RENAMED``                                |
| same cycle                    |                                            |
+-------------------------------+--------------------------------------------+
| Mispredict or flush, and a    | From the next cycle ``dsp_valid`` is low   |
| squashed group waiting on     | for it, so the group is withdrawn          |
| ``dsp_`` with ``dsp_ready``   |                                            |
| low                           |                                            |
+-------------------------------+--------------------------------------------+
| Flush and mispredict in one   | The flush alone acts, and the mispredict   |
| cycle                         | is ignored                                 |
+-------------------------------+--------------------------------------------+
| Flush and a correct           | The flush alone acts, and the resolution   |
| resolution in one cycle       | is ignored                                 |
+-------------------------------+--------------------------------------------+
| Mispredict or resolution      | Ignored in the ten cycles after            |
| after a flush                 | ``cmt_flush``. A flush among them starts   |
|                               | the ten again                              |
+-------------------------------+--------------------------------------------+
| Mispredict of an older        | The new mispredict is accepted and         |
| checkpoint during a recovery  | restarts the recovery. Its latency counts  |
|                               | from its own cycle                         |
+-------------------------------+--------------------------------------------+
| Correct resolution during a   | Accepted for a checkpoint that the         |
| recovery                      | recovery keeps. It retires once the        |
|                               | recovery ends                              |
+-------------------------------+--------------------------------------------+
| Flush during a recovery       | The flush takes over. The restore already  |
|                               | sent completes in the slices first, and    |
|                               | ``dec_ready`` stays low until the flush    |
|                               | sequence ends                              |
+-------------------------------+--------------------------------------------+
| Flush during a flush sequence | The sequence starts again                  |
+-------------------------------+--------------------------------------------+
| Checkpoint limit reached with | The branch group waiting in R1 is squashed |
| a mispredict                  | by the mispredict. The mispredicted        |
|                               | checkpoint counts as active until it       |
|                               | retires, and then branch groups go on      |
+-------------------------------+--------------------------------------------+
| Issue tag and commit lane     | Both act. The lane frees the register, and |
| naming one register in one    | the decrement lands on the free register   |
| cycle                         | with no effect, because allocation clears  |
|                               | the count                                  |
+-------------------------------+--------------------------------------------+
| Two commit lanes with the     | Lane order. The older lane writes the      |
| same previous mapping         | committed map from the ``_old`` pair and   |
|                               | clears ``released``. The younger lane then |
|                               | sees the register as not released, writes  |
|                               | ``succ`` and ``arch`` and frees it         |
+-------------------------------+--------------------------------------------+
| Two commit lanes of one cycle | The younger lane's successor stands        |
| writing one architectural     |                                            |
| register                      |                                            |
+-------------------------------+--------------------------------------------+
| Register access and core      | A read returns the value at the start of   |
| activity in the cycle it is   | the access cycle and misses that cycle's   |
| performed                     | events. A write takes effect at the end of |
|                               | the cycle                                  |
+-------------------------------+--------------------------------------------+
| Counter event and a clearing  | The write wins, and the events of that     |
| write                         | cycle are lost                             |
+-------------------------------+--------------------------------------------+

In a slice
----------

+-------------------------------+--------------------------------------------+
| Requests                      | Outcome                                    |
+===============================+============================================+
| Allocation and early release  | Cannot meet. A release needs a register    |
| of one register               | that is not free, and allocation takes an  |
|                               | offered, free register. A register that a  |
|                               | release frees is offered from the next     |
|                               | cycle                                      |
+-------------------------------+--------------------------------------------+
| Commit lane and early release | The commit lane acts first. The release is |
| of one register               | dropped, and the lane frees the register   |
|                               | or clears ``released``                     |
+-------------------------------+--------------------------------------------+
| Commit lane that owes a skip, | Both act. The lane clears ``released`` and |
| and the allocation or         | looks up the ``_old`` pair, and the beat   |
| redefinition of the           | allocates or redefines the register        |
| register's next life          |                                            |
+-------------------------------+--------------------------------------------+
| Release decision and a        | No decision is taken for the register in   |
| pending increment of one      | that cycle                                 |
| register                      |                                            |
+-------------------------------+--------------------------------------------+
| Early release and a flush     | The release is dropped                     |
| beat                          |                                            |
+-------------------------------+--------------------------------------------+
| Increment and decrement of    | Summed exactly, then saturated as the      |
| one count                     | count rule gives                           |
+-------------------------------+--------------------------------------------+
| Checkpoint write and a count  | The count saturates first, and the         |
| reaching 7                    | checkpoint saves the register as NRE       |
+-------------------------------+--------------------------------------------+
| Retirement and a free that    | A tag written in the cycle its checkpoint  |
| takes the retiring index      | retires is written invalid                 |
+-------------------------------+--------------------------------------------+
| Restore and commit lanes      | The cycle's commit lanes and pending       |
|                               | releases act first, and the restore        |
|                               | follows. A commit free after *k* carries a |
|                               | tag at or after *k*, so it stays free      |
+-------------------------------+--------------------------------------------+
| Restore and issue tags        | Tags are applied as usual. Where the       |
|                               | checkpoint's NRE bit is set the restore    |
|                               | sets the count to 7, which a decrement     |
|                               | does not change                            |
+-------------------------------+--------------------------------------------+
| Restore and a squashed group  | The group's new registers are applied      |
| in the same beat              | first, then the restore. The group writes  |
|                               | no checkpoint, because ``bc_ckpt`` carries |
|                               | *k*                                        |
+-------------------------------+--------------------------------------------+
| Restore and a register        | The register stays free and offered, so    |
| waiting in an offer queue     | the queues are never flushed               |
+-------------------------------+--------------------------------------------+
| Restore of *k* and retire of  | The retire is held and applied after the   |
| *k* in the restore beat or    | restore                                    |
| the next                      |                                            |
+-------------------------------+--------------------------------------------+
| Restore of *k* and the beat   | The restore must come at least two beats   |
| that writes *k*               | after the write. Normal operation gives    |
|                               | three or more                              |
+-------------------------------+--------------------------------------------+
| Tag or lane for a register of | Ignored by this slice. Its lookup lane     |
| another slice                 | gives zeros                                |
+-------------------------------+--------------------------------------------+
