First bench runs
================

The twelve runs of the top-level testbench were first made on the complete RTL in the
simulator used for sign-off (Verilator 5.046, built with four threads in about 3.5 minutes).
Eleven passed. ``+test=directed_a`` failed in its rule-4 phase, which places a destination
in front of a branch or may-except slot of the same group::

    PHASE rule 4: destinations written before a marking slot of the same group
      producer in slot 0 writes p0.2,          branch in slot 2
    ERROR cycle 1463: instruction 2205 slot 0: p0.2 handed out while in use (owner 2151,
      redefined 1 by 2154, count 0, consumed 1, never-release-early yes, marked by instruction 2153,
      released 0, enable 1, last tag cycle 1449)

Slot 1 of that group has no valid destination, but its destination field names r1, the
register that slot 0 writes. The rename stage's search for the slot that replaces a
destination did not require the later slot's own destination to be valid, so slot 0's
destination counted as replaced before the branch, was not marked never-release-early, and
was released as soon as its reader issued and slot 3 redefined it. Commit ``738ae8d``
qualifies the search by the later slot's valid destination.

==========================  ==========  ==========
Runs passing                Before      After
==========================  ==========  ==========
Verilator, 12 runs          11          12
==========================  ==========  ==========

With the fix, `signoff run --only lock,design,bench` passes at both levels (16 items at the
top, 15 at the slice, where the bench tests every slice where it stands). The workload's
figures are ``bench_rename_rate`` 6, ``bench_rename_latency`` 6 and
``bench_recovery_latency`` 8, and its rate under the full branch mix (17% branches a slot,
5% of them mispredicted) is 3.873.

Each run takes 0.9 to 3.7 s, about 28 s for all twelve. The simulator runs the whole design
at about 1,600 cycles a second, most of it in the gated clocks, so each run is kept to 2,000
to 7,000 cycles. Early releases are judged when a register is reused, and the release
counter only as a lower bound. Not exercised: a decode group offered in the cycle of a
mispredict or flush, a flush during a recovery or in the cycle of a mispredict, and a
mispredict during a recovery.
