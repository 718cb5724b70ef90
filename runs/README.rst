Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
30 ps setup and 8 ps hold uncertainty. Placed runs have ideal clocks and
estimated parasitics, so their hold figures say little. The table SRAMs have
typical views only, so every figure through them is an estimate. Cells are
placed instances of the level (the top's count leaves out the lanes).
Records of the runs that decided something are beside this file.

Lane (``dve_lane``)
-------------------

==========  =========  =========  ==========  =========  ========  =====  ======  =====
RTL commit  Stage      WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Cells   Util
==========  =========  =========  ==========  =========  ========  =====  ======  =====
f9aae3c     placed     -250.5     -143,017    +2.3       n/a       n/a    24,793  75.8%
c47e2b3     placed     -53.4      -2,900      n/a        n/a       n/a    25,470  n/a
ab56f25     placed     -10.9      -160        n/a        n/a       n/a    27,190  n/a
85e3959     placed     +22.2      0           -8.3       n/a       n/a    28,117  73.3%
b758bcd     placed     +10.6      0           n/a        n/a       n/a    28,651  n/a
eb322e0     placed     -12.8      -32.9       -9.9       n/a       n/a    28,596  72.9%
ef8c7fb     placed     +2.7       0           -9.7       n/a       n/a    28,891  73.4%
ef8c7fb     tree       +6.9       0           +13.4      n/a       n/a    32,046  76.7%
ef8c7fb     grt        +27.4      0           +14.4      0         n/a    32,161  76.8%
ef8c7fb     routed     +18.9      0           +5.6       0         0      32,161  76.8%
3fb275d     placed     -0.9       -0.9        -8.9       n/a       n/a    29,676  73.1%
3fb275d     tree       -38.7      -249.5      +13.8      n/a       n/a    32,860  76.4%
3fb275d     grt        +13.6      0           +15.0      0         n/a    32,956  76.5%
3fb275d     routed     +14.9      0           +9.1       0         0      32,969  76.5%
3fb275d     grt        -0.4       -0.4        +14.0      0         n/a    33,159  76.7%
3fb275d     routed     -1.7       n/a         +13.0      0         0      n/a     n/a
3fb275d     sign-off   -4.2       -8.5        +9.9       0         0      n/a     n/a
==========  =========  =========  ==========  =========  ========  =====  ======  =====

The 3fb275d rows are the third pass (record ``2026-12-23-third-pass.rst``),
utilization the stage reports'. Its routed row is the post-route repair's own
extraction before repair; with 30 ps of setup in hand (flow 31c612c) the
repair routed the lane again with 0 router and 0 antenna violations, and the
sign-off run read setup +6.8 ps and hold +8.6 ps.

The last three rows are the fourth pass's lane (signals on M2 to M5, record
``2026-12-23-fourth-pass.rst``): grt the stage report, routed the post-route
repair's extraction before repair, sign-off the lane's sign-off run
(``dve_lane-signoff-fourth-pass.txt``).

The ef8c7fb rows are the second pass (flow at commit 1418cb5). Its routed row
is the post-route repair's own extraction (``eco_extracted.txt``), which also
counted 39 slew violations; the repair then added 11 buffers for slew and 1 for
hold and routed the lane again with 0 router and 0 antenna violations
(estimated +20.7 ps setup, +10.6 ps hold).

Top (``dve``)
-------------

==========  =====  =========  =========  ==========  =========  ========  =====  ======  =====
RTL commit  Lanes  Stage      WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Cells   Util
==========  =====  =========  =========  ==========  =========  ========  =====  ======  =====
22dfbd0     4      placed     -19.4      -19.4       -102.8     n/a       n/a    38,970  51.5%
eb05993     3      placed     -0.8       -1.1        n/a        n/a       n/a    36,941  n/a
a0bc38f     3      placed     -56.4      -4,554      n/a        n/a       n/a    38,791  n/a
bf957ee     3      placed     -22.9      -22.9       n/a        n/a       n/a    35,407  n/a
bf957ee     3      placed     +33.7      0           n/a        n/a       n/a    35,642  n/a
c6950a5     3      placed     +17.4      0           -122.4     n/a       n/a    35,872  n/a
eb322e0     3      placed     +22.8      0           -122.1     n/a       n/a    35,865  51.3%
ef8c7fb     3      placed     +8.4       0           -122.1     n/a       n/a    35,949  51.5%
ef8c7fb     3      tree       +24.4      0           +8.1       n/a       n/a    43,118  52.5%
ef8c7fb     3      grt        +30.0      0           +9.3       0         n/a    44,950  52.9%
ef8c7fb     3      routed     +3.4       0           +2.4       0         0      45,342  54.5%
3fb275d     3      placed     +2.3       0           -123.1     n/a       n/a    35,917  52.4%
3fb275d     3      tree       +52.1      0           +4.4       n/a       n/a    43,054  52.0%
3fb275d     3      grt        -6.0       -10.6       -1.5       0         n/a    49,805  53.3%
3fb275d     3      routed     -47.2      n/a         +5.1       0         0      50,125  54.8%
79fb8d0     3      placed     +23.8      0           -122.4     n/a       n/a    36,935  51.3%
79fb8d0     3      tree       +34.1      0           +8.4       n/a       n/a    40,707  51.8%
79fb8d0     3      grt        +30.4      0           +9.7       0         n/a    41,938  52.1%
==========  =====  =========  =========  ==========  =========  ========  =====  ======  =====

The 79fb8d0 rows are the fourth pass in the base outline (designed clock
trunk, scan order after the tree, no net-length bound, lanes leaving M6 and
M7 to the top; record ``2026-12-23-fourth-pass.rst``), from the stage
reports, whose utilization counts the lanes at their placed area.

The 3fb275d rows are the third pass in the base outline (record
``2026-12-23-third-pass.rst``): placed utilization ``checks/utilization.tcl``'s
with the final lanes, tree and grt the stage reports'. The routed row is the
post-route repair's own extraction before repair, with the final database's
cell count and utilization; the repair then routed every net again with 0
router and 0 antenna violations, and the sign-off run read setup +5.4 ps and
hold +8.3 ps (``dve-base-signoff-third-pass.txt``). The south outline has no
row past its tree (its figures are in the record).

The ef8c7fb tree and grt rows are the top's second pass with flow commit b882b8e
(the SRAM clock feed of the tree stage, hold kept at 10 ps) built against
the routed lane's hand-off views; their utilization is the stage report's
(``reports/STAGE_summary.txt``), which counts the lanes at their placed area.
The routed row is the post-route repair's own extraction before repair (flow
30dc938); the repair then routed every net again with 0 router and 0 antenna
violations, and the sign-off run read setup +15.4 ps and hold -0.017 ps
(``dve-base-signoff-second-pass.txt``). Its cell count is the final
database's (``checks/slvt_share.tcl``) and its utilization
``checks/utilization.tcl``'s.
Before that feed, the same tree read 316.8 ps of skew at SS and its hold
repair stopped at the buffer limit; the record
``2026-12-22-top-clock-tree.rst`` gives the cause.

The second bf957ee row differs from the first by the flow alone (global
placement and scan stitching as a stage of their own, commit 0ffa100).
Utilization is all levels' cells and SRAMs over the top's core, by
``checks/utilization.tcl``. The placed figures that the README quoted
before the fourth pass are in ``placed-eb322e0.txt``.

Routed top, seventh to ninth passes (RTL 79fb8d0)
-------------------------------------------------

Stage figures from the stage logs (``build/dve-OUTLINE/``), sign-off
figures from the sign-off runs; records ``2026-12-24-seventh-pass.rst``
and ``2026-12-24-eighth-pass.rst``.

=======  ======  ==================  =========  =========  ========  =====================
Outline  Pass    Stage               WNS (ps)   Hold (ps)  Overflow  Router violations
=======  ======  ==================  =========  =========  ========  =====================
base     7       grt                 +30.8      +9.8       0         n/a
base     7       routed, extracted   +3.4       -3.7       0         0 (repair: 0)
base     7       sign-off            +28.1      +4.6       0         0
south    7       grt                 +31.4      +10.0      0         n/a
south    7       routed, extracted   +40.5      -0.6       0         0 (repair: 0)
south    7       sign-off            +12.3      +5.9       0         0
south    8       grt                 +31.4      +10.0      0         n/a
south    8       routed, extracted   +43.0      -1.3       0         0 (repair: 0)
south    8       patch, extracted    +25.9      +7.5       0         0
south    8       sign-off            +25.9      +5.2       0         0
base     9       grt                 +33.2      +9.6       0         n/a
base     9       routed, extracted   +17.8      -10.9      0         0 (repair: 0)
base     9       patch2, extracted   +31.1      +0.9       0         0
base     9       sign-off            +31.1      +0.9       0         0
south    9       grt                 +20.0      +9.1       0         n/a
south    9       routed, extracted   +29.0      -7.4       0         0 (repair: 0)
south    9       patch, extracted    +33.2      +4.9       0         0
south    9       sign-off            +33.2      +8.1       0         0
base     10      grt                 +35.7      +9.3       0         n/a
base     10      routed, extracted   +4.1       +2.9       0         0 (repair: 0)
base     10      patch2, extracted   +29.4      +8.0       0         0
base     10      sign-off            +29.4      +1.1       0         0
south    10      grt                 +30.5      +10.0      0         n/a
south    10      routed, extracted   +38.3      -4.3       0         0 (repair: 0)
south    10      patch, extracted    -3.4       +3.7       0         0 (full route)
south    10      sign-off            +39.4      +8.0       0         0
=======  ======  ==================  =========  =========  ========  =====================

The tenth pass (commit 8d4389c, record ``2026-12-25-tenth-pass.rst``) is a
trial ``make signoff`` of the designed lane tree and the balance at SS, on
a build folder where the lane and the top's placement had been built
before: base SIGNOFF PASS (``dve-base-signoff-tenth-pass.txt``), south
SIGNOFF FAIL on one slew pin and frozen (``dve-south-signoff-tenth-pass.txt``),
lane SIGNOFF PASS with setup +6.9 ps and hold +11.2 ps
(``dve_lane-signoff-tenth-pass.txt``). Its south patch row is the second
round's extraction after the first round's full route.

The ninth pass (commit adf4768, record ``2026-12-24-ninth-pass.rst``) is
``make signoff`` from an empty build, release 1.0: base SIGNOFF PASS
(``dve-base-signoff-ninth-pass.txt``, and ``--release`` in
``dve-base-signoff-release.txt``), south SIGNOFF OPEN on frozen only
(``dve-south-signoff-ninth-pass.txt``); the lane's sign-off in that run read
setup +6.9 ps and hold +13.0 ps (``dve_lane-signoff-ninth-pass.txt``).

The base's sign-off row is the run of 2026-12-24 15:29 (SIGNOFF PASS,
``dve-base-signoff-seventh-pass.txt``); the south's of the seventh pass
is ``dve-south-signoff-seventh-pass.txt``, of the eighth ``dve-south-signoff-eighth-pass.txt`` (SIGNOFF OPEN, frozen a 'tool:' row).

The eleventh pass (record ``2026-12-25-eleventh-pass.rst``) is ``make
signoff`` from an empty build with the table's issue order mended (RTL
a76ed0d): lane SIGNOFF PASS, setup +6.9 ps and hold +11.2 ps
(``dve_lane-signoff-eleventh-pass.txt``); base SIGNOFF FAIL on two slew pins
of one net, setup +29.4 ps and hold +2.9 ps
(``dve-base-signoff-eleventh-pass.txt``), then SIGNOFF OPEN on the
throughput goal alone after a third patch round, setup +29.3 ps and hold
+3.1 ps (``dve-base-signoff-eleventh-pass-patch3.txt``); south SIGNOFF OPEN on frozen and
the throughput goal, setup +40.2 ps and hold +6.2 ps
(``dve-south-signoff-eleventh-pass.txt``); summary
``release-summary-eleventh-pass.txt``.
