CI on a clean clone
===================

``.ci/run`` ran on a clean clone of commit 9801cb5, with an empty build folder and no ``HOME``,
on this machine's 15 cores and nothing else running. It passed in 2,219 s (37.0 minutes). The
targets run in three lanes (the Makefile's CI section): the layout lane on 8 threads, the top's
function lane on 4 and the slice's lane on 3. Since commit cb7ff1b the early sign-off runs last
in the layout lane, once the top's equivalence is done. Each target's start, end and time, from
``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    10:33   10:33   layout
route               10:33   22:02   11:29   layout
ci-gate-ren_top     22:02   22:15   0:13    layout
equiv-ren_top       22:15   22:41   0:26    layout
early               22:42   32:40   9:58    layout
ci-fn-ren_top       0:00    36:57   36:57   top
model               0:00    0:05    0:05    slice
xcheck              0:05    0:09    0:04    slice
ci-fn-ren_slice     0:10    16:30   16:20   slice
ci-gate-bad         16:30   16:33   0:03    slice
ci-gate-ren_slice   16:33   16:40   0:07    slice
check-floorplan     16:40   16:45   0:04    slice
equiv-ren_slice     16:45   26:37   9:52    slice
==================  ======  ======  ======  ======

The run is inside the 60-minute bound but not at the 30 minutes aimed at. The top's function
lane sets the wall time: its sign-off groups (lock, design, bench, coverage and mutants) took 36.9 minutes
on 4 cores, against 28.7 minutes in the run of commit 8bcbf69 (39.6 minutes in all), while the
slice's lane stood idle from 26:37 and the layout lane from 32:40. Moving cores from the slice's
lane to the top's, or splitting the top's mutants from its bench, would shorten the run; neither
change is made.

The earlier run, of commit 8bcbf69, took every target in the same three lanes with the early
sign-off after the top's function groups, and passed in 2,379 s.

Run of commit 21a51c3
---------------------

``.ci/run`` on a clean clone of commit 21a51c3 (route 25's flow: the top on its measured layer
C), with an empty build folder and no ``HOME``, nothing else running, passed in 1,628 s (27.1
minutes). Each target from ``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    5:57    5:57    layout
route               5:58    13:10   7:12    layout
ci-gate-ren_top     13:10   13:16   0:06    layout
equiv-ren_top       13:17   13:38   0:21    layout
early               13:39   20:55   7:16    layout
ci-fn-ren_top       0:00    27:04   27:04   top
model               0:00    0:06    0:06    slice
xcheck              0:06    0:10    0:04    slice
ci-fn-ren_slice     0:10    9:55    9:45    slice
ci-gate-bad         9:55    9:58    0:03    slice
ci-gate-ren_slice   9:58    10:03   0:05    slice
check-floorplan     10:03   10:07   0:04    slice
equiv-ren_slice     10:07   16:57   6:50    slice
==================  ======  ======  ======  ======

Every target took less than in the run of 9801cb5 (the top's function lane 27:04 against 36:57,
placement 5:57 against 10:33) with the same lanes and thread counts, so the machine, not the
flow, made most of the difference; the top's function lane still sets the wall time.

Run of commit 66819a3
---------------------

``.ci/run`` on a clean clone of commit 66819a3 (route 28's flow: both levels on measured layer C,
the slice's register-array guide, the top's repair of input-port hold from the unit's mean),
with an empty build folder and no ``HOME``, passed in 1,492 s (24.9 minutes). One scratch layout
session on 2 threads (the routed repair's failure on a bad input, about 3 minutes) ran beside it.
Each target from ``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    4:31    4:31    layout
route               4:31    11:17   6:46    layout
ci-gate-ren_top     11:18   11:25   0:07    layout
equiv-ren_top       11:25   11:49   0:24    layout
early               11:50   17:37   5:47    layout
ci-fn-ren_top       0:00    24:50   24:50   top
model               0:00    0:04    0:04    slice
xcheck              0:04    0:07    0:03    slice
ci-fn-ren_slice     0:08    9:17    9:09    slice
ci-gate-bad         9:17    9:19    0:02    slice
ci-gate-ren_slice   9:20    9:24    0:04    slice
check-floorplan     9:24    9:28    0:04    slice
equiv-ren_slice     9:29    15:04   5:35    slice
==================  ======  ======  ======  ======

The top's function lane still sets the wall time.

Run of commit 51aa553
---------------------

``.ci/run`` on a clean clone of commit 51aa553 (the flow of 66819a3 with the technology
set-up's report naming each level's run, and release 1.1's records), with an empty build folder
and no ``HOME``, nothing else running, passed in 1,554 s (25.9 minutes; wall time of the targets
25:51, the top's function lane again the longest).

Run of commit 5ce526f
---------------------

``.ci/run`` on a clean clone of commit 5ce526f (route 29's flow: the slice's macro clock taps,
the top's closed north strip and the routed repair's port references), with an empty build
folder and no ``HOME``, nothing else running, passed in 1,416 s (23.6 minutes; wall time of the
targets 23:34). Each target from ``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    5:16    5:16    layout
route               5:16    12:38   7:22    layout
ci-gate-ren_top     12:39   12:44   0:05    layout
equiv-ren_top       12:44   13:04   0:20    layout
early               13:04   17:28   4:24    layout
ci-fn-ren_top       0:00    23:34   23:34   top
model               0:00    0:07    0:07    slice
xcheck              0:07    0:11    0:04    slice
ci-fn-ren_slice     0:11    8:36    8:25    slice
ci-gate-bad         8:36    8:38    0:02    slice
ci-gate-ren_slice   8:39    8:42    0:03    slice
check-floorplan     8:43    8:46    0:03    slice
equiv-ren_slice     8:46    13:28   4:42    slice
==================  ======  ======  ======  ======

Run of commit f785480
---------------------

``.ci/run`` on a clean clone of commit f785480 (route 29's flow with its records), with an empty
build folder and no ``HOME``, nothing else running, passed in 1,276 s (21.3 minutes; wall time
of the targets 21:14) on 2026-12-22. Each target from ``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    3:09    3:09    layout
route               3:09    7:35    4:26    layout
ci-gate-ren_top     7:35    7:38    0:03    layout
equiv-ren_top       7:38    7:49    0:11    layout
early               7:49    10:44   2:55    layout
ci-fn-ren_top       0:00    21:14   21:14   top
model               0:00    0:03    0:03    slice
xcheck              0:03    0:06    0:03    slice
ci-fn-ren_slice     0:06    6:13    6:07    slice
ci-gate-bad         6:13    6:14    0:01    slice
ci-gate-ren_slice   6:14    6:17    0:03    slice
check-floorplan     6:17    6:19    0:02    slice
equiv-ren_slice     6:19    9:07    2:48    slice
==================  ======  ======  ======  ======

The same steps ran faster than on ``5ce526f`` throughout (the layout lane 10:44 against 17:28,
from the same flow); the machine's speed, not the project, differs. The top's function lane
sets the wall time.

Run of commit 15f2b27
---------------------

``.ci/run`` on a clean clone of commit 15f2b27, which adds a phase of 512 cycles to the bench's
``regport`` run, with an empty build folder and no ``HOME``, passed in 1,262 s (21.0 minutes;
wall time of the targets 21:01) on 2026-12-22. It was not alone on the machine: a sign-off DRC
run of the top on two threads, and for its first eight minutes two of the slice on one thread
each, ran beside it. Each target from ``build/ci/times.txt``:

==================  ======  ======  ======  ======
Target              Start   End     Took    Lane
==================  ======  ======  ======  ======
place               0:00    4:21    4:21    layout
route               4:21    8:59    4:38    layout
ci-gate-ren_top     8:59    9:03    0:04    layout
equiv-ren_top       9:03    9:16    0:13    layout
early               9:16    12:39   3:23    layout
ci-fn-ren_top       0:00    21:01   21:01   top
model               0:00    0:04    0:04    slice
xcheck              0:04    0:06    0:02    slice
ci-fn-ren_slice     0:07    7:01    6:54    slice
ci-gate-bad         7:01    7:02    0:01    slice
ci-gate-ren_slice   7:03    7:05    0:02    slice
check-floorplan     7:06    7:08    0:02    slice
equiv-ren_slice     7:09    9:58    2:49    slice
==================  ======  ======  ======  ======

The top's function lane again sets the wall time. The layout lane took 12:39 against 10:44 on
``f785480``, with the DRC runs beside it.

Run of commit 6e51125
---------------------

``.ci/run`` on a clean clone of commit 6e51125, whose bench counts the rename latency of every
decode group, with an empty build folder and no ``HOME``, passed in 1,200 s (20.0 minutes; wall
time of the targets 19:59) on 2026-12-23, alone on the machine. Each target from
``build/ci/times.txt``:

==================  ======  ======  ======
Target              Start   End     Took
==================  ======  ======  ======
place               0:00    3:09    3:09
route               3:09    7:43    4:34
ci-gate-ren_top     7:43    7:47    0:04
equiv-ren_top       7:47    8:00    0:13
early               8:00    11:21   3:21
ci-fn-ren_top       0:00    19:59   19:59
model               0:00    0:03    0:03
xcheck              0:03    0:05    0:02
ci-fn-ren_slice     0:05    5:46    5:41
ci-gate-bad         5:47    5:48    0:01
ci-gate-ren_slice   5:48    5:51    0:03
check-floorplan     5:51    5:53    0:02
equiv-ren_slice     5:53    8:40    2:47
==================  ======  ======  ======

The top's function lane sets the wall time. CI runs no ``goals`` group, so the listed miss of the
rename latency does not show in it.

Run of commit 740ce44
---------------------

``.ci/run`` on a clean clone of commit 740ce44 (text changes since 6e51125), with an empty build
folder and no ``HOME``, passed in 1,151 s (19.2 minutes; wall time of the targets 19:09) on
2026-12-23, with four DRC clip draws of the top started beside it for about three minutes. Each
target from ``build/ci/times.txt``:

==================  ======  ======  ======
Target              Start   End     Took
==================  ======  ======  ======
ci-fn-ren_top       0:00    19:09   19:09
model               0:00    0:02    0:02
place               0:00    3:03    3:03
xcheck              0:03    0:04    0:01
ci-fn-ren_slice     0:05    5:31    5:26
route               3:03    7:03    4:00
ci-gate-bad         5:31    5:32    0:01
ci-gate-ren_slice   5:32    5:34    0:02
check-floorplan     5:34    5:36    0:02
equiv-ren_slice     5:36    8:03    2:27
ci-gate-ren_top     7:03    7:07    0:04
equiv-ren_top       7:07    7:19    0:12
early               7:19    10:11   2:52
==================  ======  ======  ======
