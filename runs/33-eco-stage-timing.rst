ECO stage timing report
=======================

Release 1.1's change script (``eco/eco1.tcl``) ends with a timing report of the routed database,
and that report showed hold at FF failing by 39.0 ps at a key store's write data input, while the
finish stage and sign-off passed the same database with +10.1 and +9.5 ps. Run 30's trial on 2.1
saw the same kind of figure (-41.1 ps). A stage whose timer disagrees with sign-off by 50 ps could
repair the wrong paths, so this run found what it timed differently.

Cause
-----

The stage extracted the routed wires and reported at once. The router keeps an extraction apart
from the timer until it is written to SPEF and read back, which the finish stage does and the
change script did not, so its report timed pin loads alone. Without wires the data path from the
sorter's write register lost more delay than the store's late clock::

   worst hold path: u_sort.u_sorter.write_record[0] -> u_sort.g_store[1].u_store.u_macro/wd_in[0]

=========================  ===========  ===============
At FF                      No wires     SPEF read back
=========================  ===========  ===============
data arrival               141.8 ps     297.1 ps
store clock pin arrival    128.3 ps     209.6 ps
slack                      -39.0 ps     +39.1 ps
=========================  ===========  ===============

The saved database was loaded in a scratch script and timed with the extraction reaching the timer
in each way: not at all, one SPEF for both corners, each corner its own, and each corner alone.
Setup follows the slow corner's annotation and hold the fast one's, and both agree with finish once
the SPEF is read. Clock propagation, derates, the order of the constraints and the extraction
rules were ruled out: the stages read the same constraints and set the same propagated clocks, and
the SPEF written by the fixed stage is byte-identical to finish's.

Fix
---

The change script now writes its extraction to SPEF and reads it back before its report, as the
routing stage does. It changes nothing before the database is saved.

====================  ===============  =========  ==============  =========  =============
Report                Setup WNS, SS    TNS        Hold WNS, FF    TNS        Failing ends
====================  ===============  =========  ==============  =========  =============
``eco1.rpt`` before   +100.6 ps        0          -39.0 ps        -996.1 ps  64
``eco1.rpt`` after    +38.5 ps         0          +10.1 ps        0          0
``5_final.rpt``       +38.5 ps         0          +10.1 ps        0          0
====================  ===============  =========  ==============  =========  =============

Release 1.1's routed DEF and netlist, and the final DEF, netlist and SPEF, are byte-identical
(sha256) before and after the fix, in a copy of the project and again in the working tree
(``e7c8a72a5f176d67`` and ``5fbcb6d76aadba65``, as in run 28). Only the GDS's date stamps differ.

The other stages were read for the same fault. Finish, the views, the clock check, the path class
report and the ring path report read SPEF per corner. The routing stage reads its constraints again
after an extraction without reading it back, so the port budgets' reference there comes from the
global routes' estimate, not the extraction; its repair extracts for itself. That stage was not
changed, because it would move the released databases, and not measured.

Not run: sign-off on the rebuilt change, and run 30's trial again.
