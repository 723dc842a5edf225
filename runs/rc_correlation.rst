RC correlation: global route estimate against the first extraction
===================================================================

Both levels closed timing at global routing in run C3 and lost it on the extraction of their first route.
The flow's own reports read 0.0 ps at the end of the global route stage, and then -22.8 ps (bank) and -19.9 ps (top) when the first post-route round read the extraction.
Global routing is timed on the kit's layer RC (the platform's setRC.tcl, which flow/tech/setup.tcl copies into the technology build and which every stage reads through ``rc_script``).
Those values were correlated on other designs, so we compared them with this design's extraction net by net.

What was compared
-----------------

``make rc-correlation RC_SOURCE=<build folder of a run> RC_RUN=<name>`` runs the comparison on each level (scripts/rc_correlation.tcl and scripts/rc_correlation.py).

- The estimate is 5_1_grt.odb with the guides that the global route stage stored in it, estimated as grt.tcl does it: ``set_routing_layers`` as in ``route_globally`` and ``estimate_parasitics -global_routing`` on the kit's layer RC.
- The extraction is 5_route.odb with 5_route.spef, the flow's own extraction of the first route.
- Each side is loaded with load.tcl in a session of its own, at SS alone, with the constraints of a built tree.
- Per net we take the wire C (the net's total in the SPEF, ground and coupling), the pin C of its loads, the sum of its resistors, and the largest wire delay from its driver to a load over rise and fall, as the timer computes it.
- Per-layer routed lengths and vias come from the DEF of 5_route.

Ratios are extracted over estimated, given as the median with the 10th and 90th percentiles in parentheses.
Delay ratios count only nets whose estimated delay is 0.1 ps or more.
Nets are grouped by the layer that carries most of their routed length and by routed length.
Nets are matched by name, and the route stage renamed or added no net at either level in C2 or C3.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Nets in 5_route
     - Matched
     - Skipped
   * - ccu_bank, C3
     - 23,880
     - 23,879
     - 1, ``test_mode`` (no load, so no extracted wire)
   * - ccu_top, C3
     - 38,318
     - 38,268
     - 50 input ports without a load (``apb_paddr[0]`` and others)
   * - ccu_bank, C2
     - 26,387
     - 26,386
     - 1, ``test_mode``
   * - ccu_top, C2
     - 47,151
     - 47,101
     - 50 input ports without a load

The figures below were made by commit d620692 on the first routes of C3 (commit 8d2097a) and, for the fit, of C2 (commit 6584539).
The full reports are build/rc_correlation/c3/<level>/report*.txt.

C3 with the kit's RC
--------------------

Bank, signal nets (23,207) and clock nets (672):

==========  =====  ================  ================  ================  ================
length      nets   wire C            total C           R                 delay
==========  =====  ================  ================  ================  ================
<20 um      20271  0.76 (0.35-1.15)  0.93 (0.79-1.07)  0.74 (0.50-0.99)  0.94 (0.60-1.33)
20-50 um    1986   1.11 (0.83-1.26)  1.06 (0.93-1.17)  0.95 (0.82-1.08)  1.22 (0.96-1.53)
50-100 um   736    1.10 (0.92-1.25)  1.06 (0.96-1.16)  0.97 (0.87-1.08)  1.21 (0.97-1.47)
100-200 um  213    1.11 (0.99-1.23)  1.09 (0.99-1.18)  0.96 (0.87-1.08)  1.14 (0.95-1.49)
>200 um     1      0.98              0.99              1.02              1.07
==========  =====  ================  ================  ================  ================

=====  =====  ================  ================  ================  ================
layer  nets   wire C            total C           R                 delay
=====  =====  ================  ================  ================  ================
M2     7182   0.69 (0.35-1.06)  0.91 (0.78-1.02)  0.74 (0.47-0.99)  0.87 (0.55-1.30)
M3     12742  0.82 (0.35-1.17)  0.95 (0.80-1.09)  0.75 (0.51-1.01)  1.01 (0.63-1.38)
M4     2802   1.09 (0.76-1.25)  1.05 (0.92-1.17)  0.89 (0.70-1.07)  1.11 (0.79-1.44)
M5     481    1.03 (0.79-1.25)  1.02 (0.83-1.20)  0.95 (0.84-1.07)  1.14 (0.86-1.54)
=====  =====  ================  ================  ================  ================

=================  ====  ================  ================  ================  ================
clock nets         nets  wire C            total C           R                 delay
=================  ====  ================  ================  ================  ================
<20 um             369   0.82 (0.59-1.00)  0.95 (0.89-1.00)  0.76 (0.63-0.85)  0.84 (0.62-1.28)
20-50 um           176   1.02 (0.76-1.13)  1.01 (0.91-1.07)  0.83 (0.78-0.89)  0.92 (0.77-1.11)
50-100 um          127   1.10 (1.03-1.18)  1.06 (1.01-1.11)  0.87 (0.83-0.93)  1.02 (0.87-1.17)
M2                 197   0.84 (0.65-0.98)  0.95 (0.90-0.99)  0.77 (0.64-0.86)  0.84 (0.60-1.27)
M3                 278   1.01 (0.68-1.13)  1.00 (0.90-1.07)  0.81 (0.70-0.89)  0.95 (0.70-1.21)
M4                 122   1.02 (0.67-1.18)  1.01 (0.92-1.10)  0.83 (0.65-0.91)  0.92 (0.72-1.11)
M5                 75    0.92 (0.67-1.12)  0.97 (0.87-1.06)  0.85 (0.74-0.91)  0.87 (0.74-1.10)
=================  ====  ================  ================  ================  ================

Top, signal nets (36,399) and clock nets (1,869):

==========  =====  ================  ================  ================  ================
length      nets   wire C            total C           R                 delay
==========  =====  ================  ================  ================  ================
<20 um      31975  0.71 (0.36-1.04)  0.91 (0.78-1.02)  0.74 (0.51-0.97)  0.89 (0.60-1.25)
20-50 um    2645   0.99 (0.79-1.16)  0.99 (0.87-1.13)  0.91 (0.80-1.02)  1.10 (0.84-1.39)
50-100 um   1238   1.04 (0.81-1.24)  1.03 (0.84-1.21)  0.90 (0.69-0.99)  1.11 (0.79-1.55)
100-200 um  472    1.11 (0.77-1.37)  1.10 (0.78-1.33)  0.93 (0.75-0.99)  1.15 (0.78-1.91)
>200 um     69     1.15 (0.95-1.27)  1.13 (0.96-1.22)  0.92 (0.84-1.00)  1.14 (0.90-1.36)
==========  =====  ================  ================  ================  ================

=====  =====  ================  ================  ================  ================
layer  nets   wire C            total C           R                 delay
=====  =====  ================  ================  ================  ================
M2     13674  0.68 (0.36-1.00)  0.90 (0.78-1.00)  0.74 (0.48-0.98)  0.87 (0.57-1.21)
M3     17566  0.73 (0.35-1.06)  0.92 (0.78-1.03)  0.74 (0.52-0.97)  0.93 (0.62-1.28)
M4     4200   0.98 (0.63-1.19)  0.99 (0.85-1.14)  0.86 (0.69-1.00)  1.03 (0.72-1.39)
M5     237    0.82 (0.54-1.13)  0.95 (0.73-1.09)  0.87 (0.70-0.98)  0.90 (0.70-1.23)
M6     698    1.12 (0.82-1.38)  1.10 (0.85-1.33)  0.95 (0.88-1.00)  1.23 (0.88-1.81)
M7     24     0.79 (0.76-0.94)  0.80 (0.78-0.95)  0.97 (0.92-0.98)  0.81 (0.77-1.00)
=====  =====  ================  ================  ================  ================

=================  ====  ================  ================  ================  ================
clock nets         nets  wire C            total C           R                 delay
=================  ====  ================  ================  ================  ================
<20 um             1135  0.75 (0.27-0.99)  0.93 (0.85-1.00)  0.74 (0.42-0.85)  0.78 (0.46-1.05)
20-50 um           455   0.99 (0.84-1.15)  0.99 (0.92-1.08)  0.84 (0.79-0.91)  0.93 (0.78-1.12)
50-100 um          238   1.06 (0.92-1.14)  1.04 (0.95-1.10)  0.87 (0.83-0.91)  0.97 (0.85-1.12)
100-200 um         38    1.03 (0.75-1.09)  1.03 (0.80-1.07)  0.89 (0.85-0.92)  0.97 (0.79-1.12)
>200 um            3     0.93 (0.88-1.06)  0.93 (0.89-1.06)  0.86 (0.81-0.96)  0.94 (0.79-1.01)
M2                 420   0.72 (0.22-0.90)  0.92 (0.84-0.97)  0.74 (0.39-0.85)  0.73 (0.43-1.18)
M3                 634   0.93 (0.39-1.09)  0.97 (0.88-1.06)  0.82 (0.47-0.90)  0.92 (0.51-1.12)
M4                 565   0.98 (0.69-1.15)  0.99 (0.90-1.09)  0.82 (0.66-0.89)  0.88 (0.70-1.06)
M5                 203   0.72 (0.49-0.99)  0.91 (0.82-0.99)  0.77 (0.67-0.89)  0.80 (0.68-0.94)
M6                 44    1.01 (0.90-1.18)  1.01 (0.93-1.13)  0.87 (0.83-0.92)  0.95 (0.82-1.16)
M7                 3     0.70 (0.69-0.76)  0.76 (0.76-0.81)  0.92 (0.90-0.96)  0.79 (0.74-0.79)
=================  ====  ================  ================  ================  ================

What the tables show:

- Signal nets of 20 um and more are where the estimate is optimistic. At the bank their extracted wire C is 10 to 11% above the estimate and their wire delay 14 to 22% above. At the top the wire C is up to 15% above and the delay 10 to 15% above, and nets routed mainly on M6 read highest. The nets that lost most are the top's long nets into bank pins, such as ``net2840`` (256 um, four loads, 100.5 ps estimated and 146.2 ps extracted to ``u_bank1/fill_data[9]``).
- Nets under 20 um are 87% of the signal nets at both levels. Their extracted wire C is 24 to 29% below the estimate, because the global route counts whole gcells of 1.14 um and a pin stub to each gcell centre (the routed length is 0.81 of the global route length at the bank and 0.84 at the top). With pin C added the extraction is 7 to 9% below the estimate, and their extracted delay 6 to 11% below.
- The extracted R is below the estimate in every group, by about 26% on short nets and by 3 to 10% on signal nets of 20 um and more. The kit's layer R is above the values fitted in the next section on M2 (by 56%), M3 (16%) and M4 (13%), and matches them on M5 to M7.
- Clock nets of 20 to 200 um are within 8% in delay at both levels. The extracted delay of short clock nets is 16 to 22% below the estimate.

``set_wire_rc`` does not enter the global route estimate. The estimate of C3's bank with ``set_wire_rc -signal`` and ``-clock`` both set to 1.0 kohm/um and 1.0 fF/um wrote a SPEF identical to the kit's, byte for byte.
The clock nets' own setting (``set_wire_rc -clock -layer M5`` in cts.tcl, which takes M5's layer values) applies to the placement estimate of the tree stage only, and at global routing every net is estimated on the layer values.

Layer RC fitted to the extraction
---------------------------------

A least-squares fit of each net's extracted wire C on its routed length per layer, and of its extracted R on the same lengths and its vias per cut layer, over every matched net of 5 um or more, gives these values per um (C3, with C2 in parentheses).
The median error of the fit is 7.0% in C and under 0.1% in R at the bank, 8.5% and under 0.1% at the top.
Vias come out 2 to 5% above the kit's values.

=====  ===========  =====================  =====================  =============  ================
layer  kit C fF/um  bank C fF/um           top C fF/um            kit R kohm/um  fitted R kohm/um
=====  ===========  =====================  =====================  =============  ================
M2     0.1845       0.1980 (0.2077)        0.1817 (0.1776)        0.04623        0.02971
M3     0.1540       0.1742 (0.1741)        0.1418 (0.1351)        0.03633        0.03129
M4     0.1894       0.2197 (0.2216)        0.2236 (0.2265)        0.02031        0.01801
M5     0.1716       0.1696 (0.1879)        0.1277 (0.1344)        0.01930        0.01898
M6     0.1761                              0.2234 (0.2213)        0.01186        0.01187
M7     0.1470                              0.0818 (0.0900)        0.01253        0.01250
=====  ===========  =====================  =====================  =============  ================

The same layer reads differently at the two levels, most likely because the density of the neighbouring wires differs.
The top's M7 carries little routing (5,726 um in C3), so its value rests on few nets.
Weighted by each class's routed length per layer, the fit gives a signal wire C of 0.1905 fF/um at the bank and 0.1826 at the top (kit 0.1733), and a clock wire C of 0.1946 and 0.1833 (kit 0.1445).

Trial on the same guides
------------------------

We estimated C3's 5_1_grt again on the same guides with the fitted C and R (``fitted``), and with the fitted C and the kit's R (``fitted C``).
The delay ratios of the signal nets, and the slack that the estimate reads on the same database (this session, SS), were:

======================  ==========  ==============  ==============  =============
bank                    kit RC      fitted          fitted C        extraction
======================  ==========  ==============  ==============  =============
delay, <20 um           0.94        1.10            0.90
delay, 20-50 um         1.22        1.34            1.14
delay, 50-100 um        1.21        1.31            1.13
delay, 100-200 um       1.14        1.20            1.05
wire C, 20-200 um       1.10-1.11   0.99-1.00       0.99-1.00
clock delay, 20-100 um  0.92-1.02   1.01-1.08       0.88-0.95
WNS / TNS (ps)          0.0 / 0.0   -15.1 / -126.5  -27.7 / -285.1  -22.8 / -82.7
======================  ==========  ==============  ==============  =============

======================  ==========  ==============  ==============  =============
top                     kit RC      fitted          fitted C        extraction
======================  ==========  ==============  ==============  =============
delay, <20 um           0.89        1.10            0.89
delay, 20-50 um         1.10        1.29            1.08
delay, 50-100 um        1.11        1.25            1.07
delay, 100-200 um       1.15        1.25            1.07
delay, >200 um          1.14        1.17            1.06
wire C, 20-200 um       0.99-1.11   0.97-1.01       0.97-1.01
clock delay, 20-200 um  0.93-0.97   1.04-1.09       0.91-0.97
WNS / TNS (ps)          0.0 / 0.0   0.0 / 0.0       -34.8 / -164.0  -19.9 / -29.6
======================  ==========  ==============  ==============  =============

Fitting R as well makes the delay worse, although C and R then match the extraction to within a few percent on these nets.
For the same total R and C the extracted nets have more delay than the estimate's tree, which we take to come from the routed topology (not traced net by net), and the kit's higher R made up for part of it.
We therefore keep the kit's R and propose the fitted C alone.

The slack figures on 5_1_grt are biased, because the global route stage repaired that database against the kit's estimate until it read 0.0 ps.
With the fitted C the same database reads -27.7 ps (bank) and -34.8 ps (top), so the stage would have seen and repaired the paths that the first route lost.
The estimate with the fitted C reads a larger TNS than the extraction at both levels, which we did not trace to its paths.

Proposed change
---------------

We have not changed the flow. The proposed edit keeps the kit's R and sets the fitted C of C3 per level:

- flow/ccu_bank/setup.tcl, after line 18 (``set clock_estimate_layer M5``)::

    set layer_rc {M2 {4.62311E-02 1.98E-01} M3 {3.63251E-02 1.74E-01} M4 {2.03083E-02 2.20E-01} M5 {1.93005E-02 1.70E-01}}  ;# kohm/um, fF/um
    set wire_capacitance {signal 1.91E-01 clock 1.95E-01}  ;# fF/um

- flow/ccu_top/setup.tcl, after line 21 (``set clock_estimate_layer M5``)::

    set layer_rc {M2 {4.62311E-02 1.82E-01} M3 {3.63251E-02 1.42E-01} M4 {2.03083E-02 2.24E-01} M5 {1.93005E-02 1.28E-01} M6 {1.18619E-02 2.23E-01} M7 {1.25311E-02 8.18E-02}}  ;# kohm/um, fF/um
    set wire_capacitance {signal 1.83E-01 clock 1.83E-01}  ;# fF/um

- flow/stages/open.tcl after line 28 and flow/stages/load.tcl after line 39 (``source $rc_script``)::

    foreach {layer values} $layer_rc {
      set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance [dict get $wire_capacitance signal]

- flow/stages/cts.tcl line 11, ``set_wire_rc -clock -layer $clock_estimate_layer``, becomes::

    set_wire_rc -clock -resistance 1.93005E-02 -capacitance [dict get $wire_capacitance clock]

``set_layer_rc`` sets the resistance to zero when only ``-capacitance`` is given, so both values are needed.
The tree stage keeps M5's resistance, as it has now.

The trial on C3's guides gives the expected effect.
The wire C of signal nets of 20 to 200 um comes within 3% of the extraction.
Their extracted delay goes from 14 to 22% above the estimate to 5 to 14% above at the bank, and from 10 to 15% above to 6 to 8% above at the top.
Clock nets of 20 um and more stay within 12% in delay.
Short signal nets become slightly more pessimistic at the bank (extracted delay 10% below the estimate instead of 6%) and stay 11% below at the top.

Not done
--------

- No flow run was made with the proposed values, so their effect on the first route's slack is not known.
- The placement estimate (``set_wire_rc``) was not compared with anything. The proposed wire C values follow from the fit but are untried.
- A delay gap of 5 to 14% is left on the long nets. We take it to come from the routed topology, which a value per um cannot follow.
- Only the first route at SS was compared. The post-route rounds and the FF corner were not.
- The slack in these sessions is read at SS alone. Where port paths lead it differs from the flow's two-corner sessions, most likely through the port budgets that the constraints take from the mean clock arrival. For C2's top the estimate session reads -111.0 ps where the flow's global route stage read -43.1 ps. The per-net figures do not depend on the budgets.
- The extraction itself (OpenRCX with the kit's rules) is the reference here and was not checked against anything.
