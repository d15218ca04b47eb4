CI on a clean clone
===================

``.ci/run`` ran on a clean clone of commit 8bcbf69, with an empty build folder and no ``HOME``,
on this machine's 15 cores and nothing else running. It passed in 2,379 s (39.6 minutes),
against 4,979 s for the last CI run, which took every target in turn on four threads.

The targets run in three lanes (the Makefile's CI section): the layout lane on 8 threads, the
top's function lane on 4 and the slice's lane on 3. Each target's start, end and time, from
``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    8:18    8:18    layout
route               8:18    17:18   9:00    layout
ci-gate-ren_top     17:18   17:27   0:09    layout
equiv-ren_top       17:27   17:56   0:29    layout
ci-fn-ren_top       0:00    28:42   28:42   top
early               28:43   39:34   10:51   top
model               0:00    0:08    0:08    slice
xcheck              0:09    0:14    0:05    slice
ci-fn-ren_slice     0:14    12:12   11:58   slice
ci-gate-bad         12:12   12:15   0:03    slice
ci-gate-ren_slice   12:16   12:21   0:05    slice
check-floorplan     12:21   12:25   0:04    slice
equiv-ren_slice     12:25   19:41   7:16    slice
==================  ======  ======  ======  ======

The clone's routed DEFs of both levels are byte for byte those of route 18 (slice) and route 19
(top) in the working build, so the layouts behind the README's figures rebuild from the
committed files.

The top's lane sets the wall time: its sign-off groups (mutants above all) take 28.7 minutes,
and the early sign-off then waits behind them for 10.9 minutes, while the layout lane stands
idle from 17:56. Running the early sign-off in the layout lane, once the top is placed, would
bring the run to about 29 minutes; that change is not made yet.
