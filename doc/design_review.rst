=============================
Piombino-REN Design Review
=============================

The plan was reviewed before design work, from the requirements, the plan and
the limits alone. Each row gives a failing case that the review showed, its
severity, the fix made to the plan or the reason for none, and the test or run
that covers it. Rows R1 to R12 come from
the first review of the plan. Rows S1 to S4 come from the second review of the
amended plan.

Bench runs are named by the plusargs of the testbench, which checks the
register rules and the leak invariant in every cycle. All twelve runs pass on
the RTL (record *First bench runs* under ``runs/``). The reference model in ``model/`` carries a
scenario for each of R1 to R8 and S1 to S4, and its tests pass.

+-----+------------------------------+------+------------------------------+-----------------------------+
| ID  | Failing case                 | Sev. | Fix, or reason for none      | Covered by                  |
+=====+==============================+======+==============================+=============================+
| R1  | Slot 0 writes r1 into p10,   | high | A marking slot marks NRE on  | ``+test=directed_a``        |
|     | slot 1 is a may-except load  |      | every mapping live just      |                             |
|     | writing r1. p10 is released  |      | before it and on its own new |                             |
|     | and reused, the load faults, |      | destination. Release at      |                             |
|     | and the flush maps r1 back   |      | rename is not allowed across |                             |
|     | to the overwritten p10. The  |      | a marking slot               |                             |
|     | top's release-at-rename also |      |                              |                             |
|     | disagreed with the slice     |      |                              |                             |
|     | when the producer was        |      |                              |                             |
|     | may-except                   |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R2  | A mispredicted checkpoint    | high | A mispredict marks its       | ``+test=directed_b``,       |
|     | never retired, so with a     |      | checkpoint resolved, and it  | ``+test=ckpt_limit``        |
|     | limit of 1 the next branch   |      | retires in order             |                             |
|     | group stalled for ever.      |      |                              |                             |
|     | Retiring it at once would    |      |                              |                             |
|     | drop the tags just rewritten |      |                              |                             |
|     | to it                        |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R3  | A release decided in one     | high | A release is checked again   | ``+test=directed_a``,       |
|     | cycle landed on a register   |      | when applied and dropped if  | leak invariant in every run |
|     | that the redefiner's commit  |      | the register is free,        |                             |
|     | had freed in between. The    |      | released or named by a       |                             |
|     | register leaked and later    |      | commit lane that cycle.      |                             |
|     | wrote a stale mapping into   |      | Commit lanes act first       |                             |
|     | the committed map            |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R4  | Checkpoint free bits taken   | high | The checkpoint holds the     | ``+test=directed_a``        |
|     | from the flops missed the    |      | free and NRE bits after the  |                             |
|     | same cycle's frees, so a     |      | same cycle's frees and       |                             |
|     | mispredict of that           |      | releases                     |                             |
|     | checkpoint lost up to eight  |      |                              |                             |
|     | registers                    |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R5  | If the core sent no commit   | high | No change to the port. Every | ``+test=workload``,         |
|     | lane for a mapping released  |      | committed destination's      | ``+test=random +seed=1``    |
|     | early, the committed map     |      | previous mapping is sent,    |                             |
|     | would miss that redefinition |      | and the unit does the skip.  |                             |
|     | and ``released`` would never |      | The interface specification  |                             |
|     | clear                        |      | states this                  |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R6  | p allocated before           | high | New field ``rel_prev_tag``.  | ``+test=directed_b``, leak  |
|     | checkpoint k, freed by a     |      | The restore clears           | invariant across every      |
|     | commit after k, reallocated  |      | ``released`` where the       | mispredict of               |
|     | and released on the wrong    |      | release came after k and the | ``+test=random +seed=1``    |
|     | path. The restore kept       |      | released life began after k  | and ``+seed=2``             |
|     | ``released``, p leaked and a |      |                              |                             |
|     | squashed mapping reached the |      |                              |                             |
|     | committed map                |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R7  | Cutting every group after a  | high | Checkpoint as of the         | ``+test=workload`` (rate    |
|     | branch gave about 3.3 a      |      | branch's slot, cut only      | and latency figures),       |
|     | cycle with one branch in six |      | before a second branch,      | ``+test=directed_b`` (six   |
|     | slots, and a group with      |      | latency measured to the last | branches in one group)      |
|     | branches in slots 0 to 4     |      | part of every decode group.  |                             |
|     | reached ``dsp_`` in cycle 8  |      | The 6-cycle latency target   |                             |
|     | while the latency figure     |      | stands for every group. It   |                             |
|     | stopped at the first part    |      | is missed by groups of five  |                             |
|     |                              |      | and six branches (7 and 8    |                             |
|     |                              |      | cycles), because a renamed   |                             |
|     |                              |      | group holds one checkpoint   |                             |
|     |                              |      | and ``dsp_`` takes one group |                             |
|     |                              |      | a cycle. The miss is listed  |                             |
|     |                              |      | in ``signoff/pending``       |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R8  | With dispatch stalled for    | med. | Credits returned as the top  | ``+test=directed_b``,       |
|     | four cycles, a depth-6 offer |      | pops each queue, depth 8,    | ``+test=backpressure``      |
|     | queue overflowed and the     |      | which covers two offers a    |                             |
|     | offered registers leaked     |      | cycle over the four-cycle    |                             |
|     |                              |      | round trip                   |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R9  | About 1,200 trunk wires each | med. | Trunk on M6 over the slices, | Overflow and M6 use by      |
|     | side of the allocation block |      | which stop at M5, repeaters  | region and the die aspect   |
|     | needed about 100 um of band  |      | in the band and channels,    | ratio in the first top      |
|     | height on M6, which brought  |      | lookups OR-reduced along the | placement and routing       |
|     | the strip to 2.3:1           |      | band, band sized by its cells| records in ``runs/``        |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R10 | The latency goals read the   | med. | Goals on the largest rename  | Sign-off goals on the       |
|     | workload's figure alone, so  |      | and recovery latency of any  | largest rename and recovery |
|     | a directed mispredict taking |      | run                          | latency of any bench run    |
|     | 10 cycles would pass         |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R11 | Cell ceilings of 60,000 and  | med. | None. The ceiling is twice   | Synthesis cell counts at    |
|     | 70,000 allow far more than   |      | each level's estimate,       | each level. The first run,  |
|     | the estimates of 30,000 and  |      | because synthesis settings   | in the first-synthesis      |
|     | 35,000                       |      | alone move the count by half.| record in ``runs/``, gives  |
|     |                              |      |                              | 28,837 and 27,263           |
|     |                              |      | The size is set by the       |                             |
|     |                              |      | sizing parameter and         |                             |
|     |                              |      | reported against the estimate|                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| R12 | Raising ``REGS_PER_SLICE``   | med. | None. The register count is  | First-synthesis record in   |
|     | towards 44 could read as     |      | the block's function, within | ``runs/``, which sets 44    |
|     | logic added to reach a size  |      | its accepted range. It is    |                             |
|     |                              |      | set once, from the first     |                             |
|     |                              |      | synthesis, and the README    |                             |
|     |                              |      | reports it against the       |                             |
|     |                              |      | estimate                     |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| S1  | A register with no reader    | high | New bit ``consumed``, set by | ``+test=directed_a``        |
|     | was released as soon as it   |      | an applied issue tag and     |                             |
|     | was redefined, reallocated,  |      | required for early release.  |                             |
|     | and then overwritten by its  |      | Release at rename can no     |                             |
|     | old producer's late write    |      | longer fire, and its bit is  |                             |
|     |                              |      | always 0                     |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| S2  | An exception flush at an     | high | A flush is legal only when   | Environment assertion in    |
|     | instruction that is neither  |      | nothing is in flight or the  | every bench run             |
|     | a branch nor may-except      |      | oldest uncommitted           |                             |
|     | rebuilt the map from         |      | instruction marks. Interrupts|                             |
|     | registers that had been      |      | wait for such a point        |                             |
|     | released early               |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| S3  | A group waiting on ``dsp_``  | med. | ``dsp_valid`` is gated from  | ``+test=directed_b``, with  |
|     | with ``dsp_ready`` low was   |      | the cycle after the event    | its assertion in every run  |
|     | still offered after a        |      | for every squashed group,    |                             |
|     | mispredict or flush had      |      | waiting or not               |                             |
|     | squashed it                  |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+
| S4  | Two commit lanes of one      | high | Lanes act in lane order. A   | ``+test=directed_a``        |
|     | cycle can name the same      |      | younger lane sees            |                             |
|     | register (released, then     |      | ``released`` as cleared when |                             |
|     | reallocated and redefined).  |      | an older lane of the cycle   |                             |
|     | If both saw ``released``,    |      | named the same register      |                             |
|     | the second returned the      |      |                              |                             |
|     | stale pair and the register  |      |                              |                             |
|     | leaked                       |      |                              |                             |
+-----+------------------------------+------+------------------------------+-----------------------------+

The reference model's scenarios for R8 and S3 reach only the parts of those
cases that it models, which are the allocation stall and the return of a
squashed group's registers. The offer credits and the dispatch handshake are
covered by the bench runs alone.
