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
