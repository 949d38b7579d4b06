028: the ECO's bench with one event from every table
====================================================

Run 028 is ``signoff run signoff/mazurka_ofd_eco1.toml --only
design,bench,coverage,mutants,gatesim,faults`` on commit c09a0c2, on the
layout of run 027 (the ECO's final DEF ``a9a810a06c26...`` and the patched
synthesis, copied from that checkout). It answers the mutation check that run
027 failed.

Survivor 12 of run 027 inverted word bit 0 of table 12 in the poisoned log's
selection, and no bench run logged an uncorrectable event from that table.
r10 now ends with a phase that, for each of the 16 tables and both logs,
plants one error through the window (a double error for ``ERR_POISONED``, a
single-bit error in data or check bits for ``ERR_CORRECTED``) in each of the
words 0x555, 0x666, 0x078 and 0x780, so that every word bit is seen at 0 and
1 and no two bits follow the same pattern. Lane 0 updates the series, and
both logs are read whole and cleared with ``CTRL`` bit 1 before the next of
the 128 cases. Mutant 17 of ``eco/mutants`` makes the survivor's change at
the selection's leaf; the earlier bench passed with it and the new one fails
(``read 0d8 = 80006aa4, expected 80006aac``). r10 now simulates 61 us instead
of 30; the bench step took 70 s in this run, the sign-off bench's own wall
time, which other jobs shared.

::

   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 643 s
   FAIL  mutants      2 of 3 items passed, 890 s
           fail pending/*: nothing fails under the pending row mazurka_ofd_eco1:mutants: remove the row
   PASS  faults       17 of 17 items passed, 408 s

The mutation check caught 26 of the 30 mutants drawn over the patched RTL
(86.7%, at least 85 needed) and 19 of 20 in control logic (95%); its one
failing item was the pending row itself, which was then removed. The four
survivors left are those of 1.0's logic listed in run 027, and survivor 107
of the control draw (a clock gate enable of the crossbar's history stuck at
1, which only costs power). Only r10's case files changed, and the testbench
source and the workload run's files are the same as in run 027, so the power
figure, which the workload run drives, stands. The other checks were not run
again here; they are those of run 027 on the same layout and RTL.
