=====================================================================
Run estimate-r1: the global-route estimate against the extraction
=====================================================================

Both levels lost about 0.67 ns of setup between the global-routing
estimate and sign-off on one placement (grt-r11 -0.132 ns against
route-r6 -0.803 ns, grt-revb-r4 -0.397 ns against route-revb-r4
-1.060 ns), so every repair before extraction worked on figures that were
too good. This run finds where the time goes and corrects the estimate.

Rev A was built again by make in a clean clone of commit 74e9f26 at seven
threads. Placement, clock tree, global routing and detailed routing
repeated place-r20, cts-r11, grt-r11 and route-r6 to the last digit
(-0.005, -0.111, -0.132 ns, and -0.805 ns at the start of the ECO stage);
these runs are place-r21, cts-r12, grt-r12 and route-r13 in the run table.
``make estimate-compare`` (``flow/estimate_compare.tcl`` and
``flow/estimate_compare.py``) then timed grt-r12's database at the slow
corner on its global-route estimate, and route-r13's detailed routes on
the flow's extraction, nominal and at the slow corner's RC. The routed
database adds only the antenna diodes of the routing stage.

1 Where the time goes
=====================

The table gives the worst slack of each view.

==========================================  =============  ==================================
View                                        Setup WNS (ns)  TNS (ns)
==========================================  =============  ==================================
Global-route estimate, the kit's layer RC   -0.132         -0.57
Extraction, nominal rules                   -0.587         --
Extraction at the slow corner's RC (1.07)   -0.805         -124.8
==========================================  =============  ==================================

Of the 1,000 worst endpoints of each view, 286 have a worst path from the
same startpoint in the estimate and in the extraction at the slow corner's
RC. Over those paths the slack falls by 0.265 ns on average. The launch clock arrives
0.220 ns later and the capture clock 0.178 ns later, so the clock tree
costs 0.04 ns. The data path grows by 0.234 ns, of which only 0.053 ns is
wire delay and 0.181 ns is cell delay, from the larger loads that the
cells drive. Against the nominal extraction the slack falls by 0.120 ns,
so half of the loss comes from the slow corner's RC and half from the
estimate's capacitance.

The estimate's capacitance is wrong in a pattern. Nets under 10 fF carry
0.68 of their estimate once extracted, and nets over 25 fF carry 1.23
times it (1.31 at the slow corner's RC):

========================  =======  ==============  ===============  =======
Estimated wire (fF)       Nets     Estimate (fF)   Extracted (fF)   Ratio
========================  =======  ==============  ===============  =======
0 to 10                   36,939   141,277         95,332           0.675
10 to 25                  9,250    147,980         143,379          0.969
25 to 50                  6,148    217,845         268,235          1.231
50 to 100                 2,009    126,578         155,040          1.225
100 and more              23       2,667           3,268            1.226
========================  =======  ==============  ===============  =======

The worst class is the enable of the BLT payloads' clock gates, whose
paths run through several nets of 70 to 175 fF: there the slack fell by
0.72 ns, 0.61 ns of it in cell delay.

2 Layer capacitance
===================

``flow/estimate_rc.py`` fits the capacitance per um of each layer to the
nominal extraction of the 10,742 signal nets with 100 um or more of global
route, by least squares over the route length of each layer (the global
router's own figures). Short nets are left out, since their routes are
counted in whole routing cells. The kit's flow values (``setRC.tcl``)
give Metal5 less than half of its extracted capacitance, and the long
east-west runs of the bar lie on Metal5:

=======  ===============  ==============  =======  ============
Layer    Kit (fF/um)      Fit (fF/um)     Ratio    Route (um)
=======  ===============  ==============  =======  ============
Metal2   0.169            0.119           0.70     1,105,898
Metal3   0.183            0.163           0.89     1,349,842
Metal4   0.166            0.157           0.94     423,842
Metal5   0.086            0.181           2.11     847,130
=======  ===============  ==============  =======  ============

With the fitted values, nets of 50 to 100 fF are estimated at 0.97 of
their extraction (0.78 before) and nets of 100 fF and more at 0.90 (0.65).
Resistance stays the kit's, since wire delay explains little of the loss.

3 The corner factor
===================

The estimate with the fitted layers was timed again on grt-r12's
database, with the slow corner's RC scaled by the factors in the table.
The mean is over the endpoints whose worst path has the same startpoint in
both views.

=============  ===============  =============  ==================================
Slow factor    Estimate WNS     Estimate TNS   Mean slack, extraction less
               (ns)             (ns)           estimate (ns)
=============  ===============  =============  ==================================
Kit layers     -0.132           -0.57          -0.265
1.07           -0.361           -7.9           -0.157
1.15           -0.593           -92.1          -0.005
1.20           -0.736           -211.8         +0.071
=============  ===============  =============  ==================================

At 1.07, the extraction's own factor, the estimate still reads 0.44 ns
better than the extraction's -0.805 ns: the slow corner's delays grow
faster than its RC. At 1.20 the worst slack is within 0.07 ns of the
extraction and each of the eight worst endpoints within 0.13 ns (the
worst, entry 17's clock-gate enable, -0.716 against -0.805 ns), at the
cost of a TNS 1.7 times the extraction's. ``ESTIMATE_SCALE`` is therefore
slow 1.2 and fast 0.93; the fast factor is the extraction's and was not
measured against hold. ``make estimate-rc`` writes ``flow/estimate_rc.tcl``
from these figures, and Rev B's settings (``eco/revb_flow.mk``) name it as
``ESTIMATE_RC``. Rev A keeps the kit's values, so that make rebuilds its
signed-off database.

4 What was not done
===================

The fit was made on Rev A's routed database alone and applied to Rev B,
whose placement is denser. Its own check is Rev B's comparison after
routing, in the record of its runs. The clock nets were not fitted on
their own: under the fitted layers their estimate is within 10% above
25 fF, and 1.3 to 1.6 times the extraction below it.

5 Rev A's later stages
======================

The same clone then built Rev A's later stages at 74e9f26 (``make gds``).
Each repeated the figures of route-r8 to route-r12 (record
``runs/route-r9.rst``): the ECO rounds' estimates of -0.374, -0.361 and
-0.268 ns (3,061 s, 1,951 s and 1,657 s), the skew stage's passes at
-0.046 ns with 205 buffers added and 2 tree buffers removed (928 s), the
resize round at +0.031 ns (514 s), and the final database at -0.019 ns
(TNS -0.077 ns) and hold +0.020 ns in the flow's extraction. The stage
scripts of later commits read Rev A's settings as before: with
``ESTIMATE_RC``, ``PLACE_AT_LOADS`` and ``GRT_CHAIN_LIMIT`` unset, the
placement, clock tree and global routing stages of commit a386711 gave
place-r21's, cts-r12's and grt-r12's figures to the last digit in a folder
of their own. The later stages were not run again at that commit.

A clean clone of commit e21d8f9 (Rev B's review row T3) built Rev A again
with ``make gds`` at seven threads: its synthesized netlist and its
placement and global routing databases are byte for byte those of the
clean build of 74e9f26 (same md5 sums; placement -0.005 ns, global
routing -0.132 ns and TNS -0.598 ns). It was stopped in detailed routing
to free its threads for Rev B. The stage scripts that Rev A reads after
global routing (``routing.tcl``, ``detail_route.tcl``, ``extraction.tcl``,
``eco_extract.tcl``, ``eco.tcl``, ``skew_plan.tcl``, ``skew.tcl``,
``final.tcl``) did not change between the two commits; the changes that
Rev A's earlier stages read are the estimate's hook in ``platform.tcl``
and the Rev B options of ``place.tcl`` and ``global_route.tcl``, all off
in Rev A's settings, as the identical databases show. The later stages
were not run at e21d8f9.
