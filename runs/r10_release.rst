R10 Release 1.0
===============

``make release`` ran ``signoff run signoff/cymbal_rcb.toml --release`` on the layout that R09 had just built, in the
same clean checkout of commit 4500d1e. The release bars add the comparison with ``runs/signoff.csv`` and allow nothing
open. The project has no pending list and no extra bench, so every check ran as in R09. It passed in 8 min 49 s::

    signoff 1.6d: cymbal_rcb (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        66 of 66 items passed, 101 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  bench        16 of 16 items passed, 167 s
    PASS  gatesim      20 of 20 items passed, 290 s
    PASS  drc          3 of 3 items passed, 309 s
    PASS  mutants      2 of 2 items passed, 333 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 522 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cymbal_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with nothing left out. Its figures are those of R09:
setup slack +37.9 ps, hold slack +10.0 ps, 32,540 cells after synthesis, die area 24,706 um2, power 47.7 mW at TT.

Not applicable: the configuration freezes nothing (no ECO), the kit has no antenna rules, no committed view is compared
with a rebuilt one, the memories are the kit's black boxes rather than hardened blocks, and the project lists no fault
of its own. The release inherits the limits listed in the README: typical-only memory views, the DRC window sample and
the metal-trace LVS.
