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
one that was read back. Most registers of the upper slices were never used at all, because
the allocation buffer takes the offers of the lower slices first. With free registers
plentiful the random runs drew nearly everything from slices 0 to 3.

Fix
---

The directed phases below were added to runs that were short. Each of them drives every
register, or a known share of them, through one state, rather than running longer.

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
Rewrite commits swept against the early release of the     ``reset_core``   none
register it reads
=========================================================  ===============  ==========================

The committed-map phase writes each architectural register from its own value until its
mapping is a register not yet checked, and then once more. That register is released by the
last write, so the committed map takes the pair saved at the release. A flush and a probe
of all 32 entries follow. Before the commits, the rise of ``RELEASES`` in the round must
equal the reuses seen plus the registers that the model holds releasable, exactly. From
round to round the phase fills the free registers of the lower slices with writes that
nobody reads, so that the writes reach the upper slices. In twelve rounds 298 of the 352
registers reached the committed map through their released pair. The other 54 are mostly
in the middle of slices 6 and 7.

The restore-window phase resolves a younger checkpoint while older ones are unresolved,
which the interface allows. The bench's model now keeps the older branches unresolved when
it does so.

Results
-------

Bench runs on the clean RTL were timed one after another with Verilator 5.046, four threads
of build, the same build options as the sign-off.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Runs passing                            12            12
All twelve runs, seconds                26.9          30.3
Mutants caught, all modules             22 of 30      see below
Mutants caught, control logic           13 of 20      see below
======================================  ============  ============

Not caught
----------

Three survivors are not answered.

- Survivor 17 holds the read enable of slice 6's free-bit macro at 1. The slice registers the
  macro's output only in the cycle after a restore read, and the macro then holds the word
  of that same read, so no port differs.
- Survivor 110 drops the reset of slice 2's held retire. The reset's own flush beat clears
  it before any restore can use it, so no port differs.
- Survivor 107 lets a release pending on slice 7's register 42 apply after a commit has
  already freed it. The rewrite sweep meets the release with the commit at every offset,
  but that register was not shown to pass through the race in it.
