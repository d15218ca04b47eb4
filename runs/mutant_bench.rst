Bench answers to the surviving mutants
======================================

The first mutant run of the top, made with::

    signoff run signoff/ren_top.toml --only bench,mutants

caught 22 of the 30 mutants drawn over all modules (26 needed) and 13 of the 20 drawn in
control logic (14 needed). Fifteen survived. Most of them sat in the state of one register
of one slice, for example::

    survivor 100 (control): rtl/slice_register.sv:118: u_slice2.g_reg[9].u_register.release_pending
      stuck at 0 in 'release_pending && !free', in the logic of u_slice2.g_reg[9].u_register.release_ready
    survivor 22 (all): rtl/clock_gate.sv:10: ... stuck at 1 at pin CLK of u_slice5.g_reg[22].u_register.u_gate_old.u_icg

Cause
-----

The bench had three blind spots. An early release was judged only when the register was
handed out again, and ``RELEASES`` only as a lower bound, so a register that was never
released early still came back at its redefiner's commit and nothing failed. The committed
map was seen only through a flush, and only the last write of each architectural register
reaches it, so a released register's ``succ_old`` and ``arch_old`` pair was almost never the
one read back. Most registers of the upper slices were never used at all, because the
allocation buffer takes the offers of the lower slices first. With free registers plentiful
the random runs drew nearly everything from slices 0 to 3.

Fix
---

Directed phases were added to runs that were short. Each of them drives every register, or
a known share of them, through one state, rather than running longer.

=========================================================  ===============  ==========================
Phase                                                      Run              Survivors it catches
=========================================================  ===============  ==========================
Committed map written from released pairs, then a flush,   ``parity``       2, 22, 28, 100, 103, 106
with a release audit in every round
Every register allocated before checkpoint 0, then its     ``reset_reg``    16, 97
mispredict, then commits returned two a cycle
Frees and early releases after the ninth of twelve         ``regport``      32, 33, 92
checkpoints, four retired, then its mispredict
Eight commit lanes, the last naming r28, just before the   ``reset_core``   19
core reset
Rewrite commits against the early release of the register  ``reset_core``   107
each one reads
=========================================================  ===============  ==========================

The committed-map phase writes each architectural register from its own value until its
mapping is a register not yet checked, and then once more. That register is released by the
last write, so the committed map takes the pair saved at the release. A flush and a probe
of all 32 entries follow. Before the commits, the rise of ``RELEASES`` in the round must
equal the reuses seen plus the registers that the model holds releasable, exactly. From
round to round the phase fills the free registers of the lower slices with writes that
nobody reads, so that the writes reach the upper slices. In its twelve rounds 298 of the
352 registers reached the committed map through their released pair. The other 54 are
mostly in the middle of slices 6 and 7.

The rewrite phase fills the register file with pairs of a write and a rewrite that reads
it, with issue and commit held. The rewrites' tags then go out four a cycle and each commit
follows its tag by a fixed lag of 2 or 3 cycles, which puts the commit lane in the cycle of
the release decision or the one after it. Both orders of the pairs are run, so that every
register takes the written role at both lags.

The restore-window phase resolves a younger checkpoint while older ones are unresolved,
which the interface allows. The bench's model now keeps the older branches unresolved when
it does so.

Results
-------

=========================================  ============  ============  ============
Figure                                     Before        Second run    Third run
=========================================  ============  ============  ============
Mutants caught, all modules                22 of 30      29 of 30      29 of 30
Mutants caught, control logic              13 of 20      18 of 20      19 of 20
Bench runs passing                         12            12            12
All twelve runs, ``rtl_simulation_s``      26.9 s        30.1 s        29.0 s
=========================================  ============  ============  ============

The first column is the first mutant run (``build/signoff_mut_top``), with the simulation
time of the bench group of the earlier ``make fn`` run. The second run
(``build/verif/signoff_mut_top2_first``) had every phase but the rewrite phase, which took
its present form for the third (``build/signoff_mut_top2``). Each was made with the command
above and ``-j 4``.

Not caught
----------

Two survivors are not answered. By the reasoning below neither changes any port, but
neither was proved equivalent, and the sign-off's proof left both undecided.

- Survivor 17 holds the read enable of slice 6's free-bit macro at 1. The slice registers the
  macro's output only in the cycle after a restore read, and the macro then holds the word
  of that same read, so no port differs.
- Survivor 110 drops the reset of slice 2's held retire. The reset's own flush beat clears
  it before any restore can use it, so no port differs.

Limits of the new phases
------------------------

The release audit is exact only in the rounds of the committed-map phase, and elsewhere
``RELEASES`` is still checked as a lower bound. The committed-map phase left 54 registers
unchecked, as given above. The restore-window phase cannot test the thirty registers that
end its second pass as committed mappings, nor a register that sits in an offer queue when
the restore is applied, because the queue hands it out whatever its ``free`` bit says. The
lags of the rewrite phase follow the slice timing of the plan, and the phase shows that the
commit met the release only through the mutant it caught.

Answers at the slice
--------------------

The slice's sign-off runs the same bench with the mutant in the slice's module, so it is
present in all eight slices. Its first mutant run (``build/signoff_mut_slice``) caught 24 of
the 30 mutants drawn over all modules (26 needed) and 18 of the 20 in control logic. Two
phases were added for the five survivors that a port can show.

=========================================================  ===============  ==========================
Phase                                                      Run              Survivors it catches
=========================================================  ===============  ==========================
Rewrites that read the register they replace in slot 0,    ``reset_reg``    3, 17, 26
read again in slots 1 and 3, a may-except slot 2, with
``RELEASES`` audited exactly before and after
Commit lookups on lanes 6 and 7 of one slice and on        ``directed_b``   18, 19
lane 2, read back through a flush
=========================================================  ===============  ==========================

The audit phase holds the slot 0 reads, so no register may be released until they issue.
Survivor 17 drops the pending increment of index 33 from slot 0's sources and releases the
register a cycle after its redefiner is applied. Survivor 26 counts slot 3's second source
in every slice and in every cycle that the beat is held, and survivor 3 marks index 13 in
every group whose slot 2 is marking. Both leave a register unreleased that the model holds
releasable, so the second audit reads one or two releases short. The phase fails unless
registers of index 13, 33 and 43 went through it.

The lookup phase starts from the reset map. It releases the first register of r24 early,
reuses it for r25 and rewrites r25, then retires r24's rewrite on lane 7 beside a lane 6 that
names the register of the same slice whose index differs in bit 2. It then rewrites r5 until
a register of index 17 is taken, and retires the next rewrite alone on lane 2. With survivor
18 the committed map takes the newer pair on lane 7, and with survivor 19 it writes r1 in
place of r5, so the probe after the flush reads a wrong mapping. The bench can now place the
lanes of a requested commit from a given lane.

==========================================  ==============================  ==============================
Figure                                      ``build/signoff_mut_slice``     ``build/signoff_mut_slice2``
==========================================  ==============================  ==============================
Mutants caught, all modules                 24 of 30                        29 of 30
Mutants caught, control logic               18 of 20                        18 of 20
==========================================  ==============================  ==============================

The second column was made with::

    signoff run signoff/ren_slice.toml --only mutants -j 4 --out build/signoff_mut_slice2

The two phases add 379 cycles to ``reset_reg`` and 180 to ``directed_b`` in the sign-off
run, and the other runs keep their cycle counts. Each survivor was first reproduced on a
copy of the RTL with the change made by hand, outside the repository, and every run passed
there without the change.

Three survivors are not answered. By the reasoning below the first two change no port of
the top, but neither was proved equivalent.

- Survivor 9 reads the checkpoint macros on a restore beat that also carries a flush. The
  recovery sequencer launches a restore only outside a flush and never in a flush beat, so
  the slice never sees both flags in one beat.
- Survivor 92 keeps the slice's active-checkpoint flag through a reset. The top's reset
  sends a flush beat in the first cycle after the slice leaves reset, which clears it, and
  nothing frees, restores or retires in between.
- Survivor 94 (control) loads the previous-free tag of index 29 from the restore register on
  every tag step and retires it by the restore register's compare. It can show only through
  a restore of a register of index 29 that is released and whose earlier free still holds a
  valid tag, for example a register freed under an unresolved checkpoint, taken again,
  released after a younger branch and then restored by that branch's mispredict. The
  released bit is then cleared wrongly and the redefiner's commit frees the register a
  second time. No phase built that case, and the control share passed without it. A phase
  added later catches it (*Survivor 94 at the slice* below).

Survivors of route 29
---------------------

The top's ``mutants`` check of the rebuild of route 29 (runs/route29.rst, *Rebuild of route 29
from commit f785480*) passed at 93.3% of all and 100% of control, and named two survivors.
Survivor 18 holds the read enable of slice 6's free-bit macro at 1, the case of survivor 17
above. Survivor 7 inverts ``head_avail[2*q +: 2] == 2'd2`` in the allocation buffer's
``pop_for_room`` (``rtl/ren_alloc_buffer.sv:84``).

Survivor 7 is equivalent, and no bench phase can catch it. Synthesis unrolls the loops over the
room and the slice, and the mutant inverts one copy of the compare: the one at the room
multiplexer's index 7 for slice 1 (its mutated netlist compares ``head_avail[1:0] + 1`` against
7). The buffer holds six registers, and a group stalls in R1 unless the buffer holds all its
destinations (Rename Unit Plan, *Pipeline*), which ``rtl/ren_rename.sv:125-130`` does by taking
only when ``dst_total <= alloc_count``. What the buffer keeps and refills never passes six, so
the room lies between 0 and 6 and index 7 is never selected, and ``pop_for_room`` drives only the
pops. Three runs on copies outside the repository (``build/tb_mut7``) back the argument:

- A bounded and a k-induction proof (depth 4) of the original buffer against the mutant, with
  one assumption, that a take never asks for more than the buffer holds, showed equal pops,
  count and held registers and a count of at most six. Without the assumption, or with the
  whole line inverted, the same proof fails at its first step.
- A copy of the buffer with a room monitor ran the twelve runs and ``reset_ports``: every room
  from 0 to 6 was seen, room 7 in no cycle, and every run passed.
- Each copy of the compare was inverted in turn, for rooms 2 to 7 and slices 0 to 7. Every copy
  at rooms 2 to 6 (40) failed all thirteen runs, and every copy at room 7 (8) passed them, as
  the exact mutant did. Inverting the whole line fails every run (register p0.0 handed out
  twice at cycle 47).

The proof was written for this question and is not kept in the repository. The top's mutants
check of that run (``signoff run signoff/ren_top.toml -j 4 --only lock,design,bench,mutants``)
caught 28 of 30 (93.3%) and 19 of 20 in control logic; its third survivor was survivor 110
above (slice 2's held retire), and the sign-off's own proof left survivor 7 undecided with an
empty log.

Survivor 94 at the slice
------------------------

Survivor 94 (control, ``rtl/slice_register.sv:159``) loads a register's previous-free tag from
the restore register on every tag step. The restore register is a two-cycle copy of the last
beat's checkpoint, so with the mutant a release made after branch B's beat records B as the
tag of the register's earlier free, where it should record the older checkpoint A under which
the register was freed. B's mispredict then takes the released life as begun after B and
clears ``released``, which the plan's rule (Rename Unit Plan, *Checkpoints and recovery*) and
the reference model keep. The redefiner's commit then frees a register that is in use. No
phase released a register whose earlier free was older than the mispredicted checkpoint. The
restore-window phase frees and releases under one checkpoint, where the stale tag gives the
right answer by chance.

The phase *registers freed under an older checkpoint, released after a younger one, then its
mispredict* (``seq_released_restore`` in ``tb/ren_tb.sv``, at the end of ``regport``) builds
the case on every free register:

1. Take every free register for writes that nobody reads, then branch A, and commit the
   writes, so that each register is freed under A.
2. Take them again for r25, each read by the write that replaces it, then branch B.
3. Issue the reads, so that the registers are released after B, and check that ``RELEASES``
   rises by exactly their count (319).
4. Mispredict B, take every register a third time behind a may-except slot, resolve A and
   commit the rewrites.
5. Offer more single writes than the model holds free registers: exactly as many must be
   renamed. Then flush at the may-except slot and read the whole committed map back.

The phase fails unless index 29 of every slice goes through all three lives. It adds 512
cycles to ``regport`` (5,672 to 6,184), and the other runs keep their cycle counts. On a copy
of the RTL with the mutant made by hand outside the repository, every run passed with the old
bench, and ``regport`` failed with the new one (15 errors, the other runs passing). In the
slice's mutants check (``signoff run signoff/ren_slice.toml -j 4 --only
lock,design,bench,coverage,mutants``) mutant 94 failed ``regport`` with eight registers (p0.29 to
p7.29) handed out while in use, the free count and a wrong committed mapping of r26. That run
caught 29 of 30 over all modules (one more proved equivalent) and 19 of 20 in control logic;
survivors 9 and 92 remain, as argued above. The top's bench and coverage passed with the phase
(lines 99.47%, branches 98.08%); the top's mutants check was not run on it.

The phase has these limits. Whether index 29 of each slice is reached depends on the order in
which the allocation buffer hands out registers; the coverage guard turns a miss into a failure,
so a change of that order could fail the phase with no fault in the design. It leaves out the
32 new committed mappings and the last register of the r25 chain, exercises only a gap of one
between the two checkpoints with no wrap of the index past 63, and gives a wrongly freed
register 30 cycles to be handed out.

Proofs of the argued survivors
------------------------------

Four survivors stand above on an argument alone: 17 and 18 (the free-bit macro's read enable at
1), 110 (``retire_held`` without its reset), 9 (``read_now`` ignores the flush) and 92
(``any_active`` without its reset). Each was put to a formal check outside the repository
(``build/surv_proofs``): a miter of ``slice_checkpoint`` (with the macro's model for 17 and 18)
against a copy with the exact mutation, every state element equal at the start and every
output compared, the clock gates' latches modelled, from reset. Each ran a bounded check of 20
cycles and a k-induction of 8 cycles (16 solver steps). Each holds under one assumption on the
slice's inputs, and fails without it:

===========  ==========================================  ===================  ====================
Survivor     Assumption at the slice's inputs            Result               Without it
===========  ==========================================  ===================  ====================
110          a flush beat in the second cycle after      proved (induction)   fails at step 6
             the slice's reset is released
92           the same, and no beat flag in the cycle     proved (induction)   fails at step 4
             after a reset cycle
9            no beat carries a restore and a flush       proved (induction)   fails at step 2
             together
17, 18       ``scan_en`` low (functional mode)           proved (induction)   ``restore_map``
                                                                              differs at step 4
===========  ==========================================  ===================  ====================

What the proofs do not cover:

- The assumptions are properties of the top, read from its RTL and not proved there. The flush
  after reset rests on ``rtl/ren_broadcast.sv:86,97`` and ``rtl/ren_recovery.sv:158-161,176``.
  The exclusion of restore and flush rests on ``rtl/ren_recovery.sv:103,176,178`` (a mispredict
  needs no commit flush and no flush in progress) and ``rtl/ren_broadcast.sv:96-97``.
- For 92, 17 and 18 the proof leaves some outputs different, and their equivalence at the
  slice's ports rests on ``slice_register`` reading them only under conditions that exclude the
  difference, read from the RTL and not proved. For 92, ``any_active``, ``youngest_valid`` and
  ``restore_youngest_after`` differ only in reset and the two cycles after it, while the slice is
  in reset, in a flush beat, or in its first cycle out of reset with no restore and nothing
  retired; ``slice_register`` reads them only through ``freed`` and ``restore``
  (``rtl/slice_register.sv:151,153``). For 17 and 18, ``ckpt_free`` differs after every reset,
  because the read register loads during reset, and equals the original in every cycle that
  applies a restore; ``slice_register`` reads it only under ``restore``
  (``rtl/slice_register.sv:201,208``).
- A miter of two whole slices stopped at its 15-minute limit on step 2 of the bounded check,
  undecided. No proof ran on ``ren_top``.

The proofs also correct two arguments above. For 92, a retire beat can arrive with the first
flush beat after reset, harmless only because the flush overrides it. For 17 and 18, the
macro's output register differs after every reset, not only outside restore reads, and the
mutant is hidden by how ``slice_register`` reads it; with ``scan_en`` high the slice's port
``restore_map`` differs while ``restore_valid`` is low, which the top was not checked to ignore.
