029: the whole sign-off of 1.1 with the bench of run 028
========================================================

Run 029 is ``signoff run signoff/mazurka_ofd_eco1.toml -j 4`` on commit
bbd6d8b, alone on the machine but for one CI run in its first 14 minutes,
on the layout of run 027 (the ECO's final DEF ``a9a810a06c26...``, its GDS
and the patched synthesis, copied from that checkout) with the bench of run
028. It took 91 minutes. It is not a clean-checkout release run: the layout
was built by run 027's ``make signoff`` and the sources are those of
bbd6d8b, which differ from c866ede only in the ECO's bench, its mutant 17
and documents.

::

   PASS  frozen       5 of 5 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  slack        36 of 36 items passed, 927 s
   PASS  lvs          7 of 7 items passed, 981 s
   PASS  gatesim      24 of 24 items passed, 2712 s
   PASS  mutants      2 of 2 items passed, 4137 s
   PASS  drc          3 of 3 items passed, 4927 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       17 of 17 items passed, 509 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mazurka_ofd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal run 027's (setup +16.23 ps, hold +2.07 ps, 144.16 mW,
IR 2.08%, 617 cells added), and the record check compared them with
``runs/signoff.csv``. The sign-off command therefore passes 1.1. The
project's own checks of the layout are those of run 027, and its three rows
stay open, so 1.1 is not signed off.
