=================================================================
R37: release runs and views of the current RTL (release 1.2)
=================================================================

R37 makes release 1.2 (commit c4e2c70), the first release of the RTL that
commit 623cd88 mended: the release runs of sign-off on both revisions and their views.
Nothing was built for it: it judges R35's closed base (variant
base_closed) and R36's ECO revision (variant eco) in the development build.

Name. Release 1.1 was the name given to the speed grade's build from a
clean checkout (R28), which did not end; no release 1.1 was made, so this
release is 1.2.

Build
-----

Both databases are in the development build, not in a clean checkout. At
fd461cb, with the working tree clean, ``make eco`` (R36) found every base
stage's key, the closing round's included, equal to the content of its
inputs and kept them, so R35's databases are those that the scripts of
fd461cb make from its files; R36 then made the ECO revision with the same
scripts. The release commit changes run records, documents,
runs/signoff.csv and signoff/pending only.

Clean checkout. After the release runs, a clone of c2b50c4, whose flow
inputs are those of fd461cb, built the base from an empty build folder
with ``make final FLOW_THREADS=14`` (6,674 s: synthesis 125 s, floorplan
96 s, placement 950 s, tree 1,004 s, routing 4,182 s, final 317 s, beside
CI for its first 20 minutes) and then ``make close FLOW_THREADS=14``
(3,633 s, beside CI for its first 18 minutes). Its synthesised netlist, its
floorplan, placement, tree, routed and final databases, every session
database of the closing round that was compared (clock, both hold
sessions, setup) and the closing round's final database, netlist and SDC
equal the development build's byte for byte (sha256); the final database
is c8f8c32984af32c6..., the one that the base's release run judged. Its
two GDS files (final and closed) have the same length as the development
build's and, by KLayout's LayoutDiff, the same content, with 1,518 and
1,536 bytes of the files differing. The ECO revision was not built in the
clean checkout.

Release runs
------------

``signoff run signoff/glaslyn_prf.toml --release -j 5 --out
build/signoff/glaslyn_prf_release`` (signoff 1.6d, lock compared), at
fd461cb with the working tree clean, beside R36's ECO round (1,837 s):
**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna,
rebuilt, levels, faults. Its figures equal R35's recorded ones (the record
check compared 23 items and passed): setup +2.49 ps at SS, hold +2.0 ps at
FF, 124.7 mW.

``signoff run signoff/glaslyn_prf_eco.toml --release -j 9 --out
build/signoff/glaslyn_prf_eco_release``, after R36's sign-off run, with
R36's runs/signoff.csv rows and the retried signoff/pending row in the
working tree (995 s): **SIGNOFF FAIL**, 29 checks passed; failed:
electrical, on the two frozen clock-tree pins at SS that R36 records
(clkbuf_leaf_53_core_clk/A 89.4 ps, clkbuf_leaf_52_core_clk/A 87.8 ps,
against 85 ps), which stand in signoff/pending as a ``tool:`` row. A
release run allows nothing open, so the ECO revision is not signed off.

Databases judged (sha256, first 16 digits, from the release runs'
report.json):

================  ====================  ====================  ====================
Revision          6_final.odb           6_final.gds           1_2_yosys.v
================  ====================  ====================  ====================
base (R35)        c8f8c32984af32c6      4299f4d850f5d314      098b0c806a9a5e4a
ECO (R36)         47c9d544fb9fca03      6f6fbdb63acf3e62      098b0c806a9a5e4a
================  ====================  ====================  ====================

Views
-----

``make views-base`` (184 s, three sessions side by side on one thread
each, beside R36's ECO round) and ``make views-eco`` (212 s, beside R36's
sign-off run) wrote build/views/base/ and build/views/eco/:

============================  ============  ============
File                          Base (R35)    ECO (R36)
============================  ============  ============
``glaslyn_prf.gds``           106.3 MB      107.2 MB
``glaslyn_prf.lef``           268 kB        268 kB
each ``.lib``                 1.46 MB       1.46 MB
``glaslyn_prf.v``             7.4 MB        7.4 MB
each ``.spef``                140.3 MB      141.6 MB
``glaslyn_prf_func.sdc``      0.82 MB       0.80 MB
``glaslyn_prf_shift.sdc``     0.76 MB       0.76 MB
============================  ============  ============

The two LEF files are equal byte for byte (cmp).

Open
----

- The ECO revision's electrical check, on its ``tool:`` row.
- The ECO revision has not been built from a clean checkout of this RTL;
  the base revision has, with equal databases.
- The speed grade has no release and has not been built on this RTL.
