r11: correlation of the global-route estimate with extraction
=============================================================

In run r10 the global-route stage read +3.2 ps of setup slack at SS after its
repair, and the same block read -50.8 ps once detailed-routed and extracted.
The ECO then closed the gap by threshold-voltage swaps aimed at a 30 ps
margin. This record finds where the 54 ps went, fixes the estimate there, and
gives the same comparison for run r11, which was built with the fix.

How the comparison is made
--------------------------

``make correlate`` reports the 20 worst setup endpoints of the routed block
(``11_route.odb``) at SS in the functional mode on its extracted parasitics,
and times exactly the same paths, pin for pin, on the estimate of the
global-route stage. The estimate is read from the routes that the stage saved
in ``10_groute.odb`` (``grt::have_routes`` loads them), so it is the estimate
on which the stage repaired. For each endpoint the loss (estimated slack less
extracted slack) is split into the data path's cell and wire delays and the
launch and capture clock arrivals. A positive figure counts against the
extraction.

Run r10, platform layer values
------------------------------

============================================  =========  =========  =====  =====  =====  ======  =======
end                                           estimated  extracted  loss   cell   wire   launch  capture
============================================  =========  =========  =====  =====  =====  ======  =======
``u_memory.port_wdata[1][133]$_DFF_P_``       +44.5      -50.8      +95.3  +74.5  +13.2  -29.0   +23.9
``u_registers.response_rdata[11]$_DFFE_PP_``  +29.0      -48.8      +77.8  +53.4  +13.5  -18.0   +27.1
``u_registers.response_rdata[20]$_DFFE_PP_``  +28.1      -44.9      +73.0  +49.0  +14.1  -18.0   +26.6
``u_registers.response_rdata[3]$_DFFE_PP_``   +36.4      -44.8      +81.3  +50.2  +21.1  -18.0   +26.8
``u_memory.port_wdata[1][132]$_DFF_P_``       +44.1      -44.0      +88.1  +69.8  +11.9  -29.0   +23.8
``u_registers.response_rdata[2]$_DFFE_PP_``   +37.7      -40.0      +77.6  +57.6  +9.2   -18.0   +27.8
``u_registers.response_rdata[25]$_DFFE_PP_``  +27.6      -37.9      +65.5  +33.6  +21.7  -18.0   +26.5
``u_registers.response_rdata[27]$_DFFE_PP_``  +26.6      -36.8      +63.4  +40.0  +13.1  -18.0   +27.0
``u_registers.response_rdata[17]$_DFFE_PP_``  +29.4      -34.8      +64.2  +48.8  +5.9   -18.0   +26.5
``u_registers.response_rdata[7]$_DFFE_PP_``   +22.8      -33.2      +56.0  +27.2  +20.2  -18.0   +25.7
``u_registers.response_rdata[21]$_DFFE_PP_``  +21.9      -32.3      +54.3  +35.6  +9.2   -18.0   +26.2
``u_memory.port_wdata[1][139]$_DFF_P_``       +46.9      -32.3      +79.2  +63.1  +11.3  -29.0   +23.9
``u_memory.port_wdata[1][188]$_DFF_P_``       +40.7      -31.2      +71.9  +56.0  +11.1  -29.0   +24.6
``u_memory.port_wdata[1][189]$_DFF_P_``       +41.7      -29.1      +70.8  +55.4  +10.8  -29.0   +24.6
``u_registers.response_rdata[18]$_DFFE_PP_``  +40.5      -27.4      +67.8  +42.9  +15.0  -18.0   +26.9
``u_memory.port_wdata[1][138]$_DFF_P_``       +35.7      -26.9      +62.6  +50.4  +10.1  -29.0   +23.9
``u_memory.port_wdata[1][145]$_DFF_P_``       +53.3      -24.8      +78.1  +58.9  +13.6  -29.0   +24.9
``u_memory.port_wdata[1][204]$_DFF_P_``       +64.5      -24.1      +88.7  +67.7  +16.1  -29.0   +22.6
``u_memory.port_wdata[1][214]$_DFF_P_``       +62.4      -22.6      +85.0  +66.3  +15.8  -29.0   +21.4
``u_registers.response_rdata[10]$_DFFE_PP_``  +48.8      -19.6      +68.4  +44.7  +15.1  -18.0   +25.6
============================================  =========  =========  =====  =====  =====  ======  =======

Mean over 20 endpoints: estimated +39.1 ps, extracted -34.3 ps, loss +73.4 ps, of it cell +52.3, wire +13.6, launch clock -22.9.

Over these paths the estimate read 73 ps better than extraction. The clock
arrivals moved together (launch and capture both 23 to 25 ps earlier once
extracted), so the clock estimate is not the cause. The loss is in the data
paths' cells (+52 ps), whose loads were light in the estimate. The worst
endpoint's last stage, an AO21x1 that drives 69 um of M7 to the memory port
register, was estimated at 11.7 fF and 112 ps and extracted at 19.7 fF and
161 ps.

Every signal net was then compared (``make layer-rc``, which writes
``caps.tsv`` and ``lengths.csv``). Over all 84,703 routed nets the estimate
held 16% more wire capacitance than extraction, because the global router's
lengths on M2 and M3 are longer than the detailed router's. On the long nets
that run mostly on one layer, it was the other way round: per um of global
route, the extracted capacitance and the resistance of two-pin nets were:

=====  ====  ========  ======  ==========  =======================  ==========
layer  nets  C median  C p75   C platform  R median (two-pin nets)  R platform
=====  ====  ========  ======  ==========  =======================  ==========
M4     625   0.1970    0.2211  0.1894      21.8 (292)               20.3
M5     383   0.2060    0.2340  0.1716      21.5 (297)               19.3
M6     318   0.2078    0.2302  0.1761      16.3 (265)               11.9
M7     100   0.2077    0.2374  0.1470      15.3 (95)                12.5
=====  ====  ========  ======  ==========  =======================  ==========

Capacitance is in fF/um and resistance in ohm/um, per um of global route;
the resistance includes the vias, and the count of two-pin nets is in
parentheses.

The critical paths run long wires on M5 to M7, and those layers' capacitance
was 13 to 30% light at the median and more in the upper quarter. Why these
layers extract heavier than the platform's values was not analysed further. ``scripts/fit_layer_rc.py``
writes ``flow/layer_rc.tcl``: for each of M2 to M7, the 75th percentile of
the capacitance and the median of the resistance, where they exceed the
platform's values. ``set_layer_rc`` sets an omitted value to zero, so both
are always given.

Besides the platform's, three sets of values were timed on r10's saved
routes against the same extraction. The regression slopes are the least-squares
fit of extracted capacitance and resistance against length, with an intercept
for the pin connections, which is unbiased for the average net:

============================================  ==============  ==================
layer values                                  mean loss (ps)  estimated WNS (ps)
============================================  ==============  ==================
platform                                      +73.4           +3.2
regression slopes, M6 and M7 only             +60.7           +3.2
capacitance median, resistance median         +31.5           -31.7
capacitance p75, resistance median (adopted)  -13.4           -82.5
============================================  ==============  ==================

With the adopted values the estimate reads the worst paths 13 ps worse than
extracted on average, and its worst slack 32 ps worse than the extracted
-50.8 ps, on a path that extracts better. Its clock arrivals are about 50 ps
late on both edges, because the clock nets, which have their own spacing
rule, extract lighter than signal nets; the two edges move together (the
reconvergence credit changes by 1.5 ps), and the port constraints refer to
the tree's latency, so this moves no slack by more than a few picoseconds.
The global-route stage no longer keeps a setup margin for the router.

The same paths on the same routes with the adopted values:

============================================  =========  =========  =====  =====  ====  ======  =======
end                                           estimated  extracted  loss   cell   wire  launch  capture
============================================  =========  =========  =====  =====  ====  ======  =======
``u_memory.port_wdata[1][133]$_DFF_P_``       -58.5      -50.8      -7.7   -8.0   +6.0  -60.0   +48.4
``u_registers.response_rdata[11]$_DFFE_PP_``  -60.2      -48.8      -11.4  -16.2  +0.8  -52.1   +52.7
``u_registers.response_rdata[20]$_DFFE_PP_``  -44.0      -44.9      +0.9   -7.5   +5.6  -52.1   +52.2
``u_registers.response_rdata[3]$_DFFE_PP_``   -44.6      -44.8      +0.2   -9.6   +7.3  -52.1   +52.0
``u_memory.port_wdata[1][132]$_DFF_P_``       -59.0      -44.0      -15.0  -12.8  +4.6  -60.0   +48.4
``u_registers.response_rdata[2]$_DFFE_PP_``   -42.2      -40.0      -2.3   -3.8   -1.9  -52.1   +53.1
``u_registers.response_rdata[25]$_DFFE_PP_``  -53.0      -37.9      -15.1  -22.8  +6.2  -52.1   +50.9
``u_registers.response_rdata[27]$_DFFE_PP_``  -44.5      -36.8      -7.7   -14.0  +3.0  -52.1   +52.6
``u_registers.response_rdata[17]$_DFFE_PP_``  -32.7      -34.8      +2.1   +0.4   +0.4  -52.1   +50.9
``u_registers.response_rdata[7]$_DFFE_PP_``   -47.6      -33.2      -14.4  -22.1  +7.2  -52.1   +50.1
``u_registers.response_rdata[21]$_DFFE_PP_``  -61.9      -32.3      -29.6  -28.4  -2.6  -52.1   +50.7
``u_memory.port_wdata[1][139]$_DFF_P_``       -55.6      -32.3      -23.3  -19.2  +4.2  -60.0   +48.5
``u_memory.port_wdata[1][188]$_DFF_P_``       -56.0      -31.2      -24.8  -23.2  +5.0  -60.0   +50.3
``u_memory.port_wdata[1][189]$_DFF_P_``       -54.6      -29.1      -25.5  -23.5  +4.8  -60.0   +50.3
``u_registers.response_rdata[18]$_DFFE_PP_``  -28.0      -27.4      -0.6   -4.2   +0.7  -52.1   +52.5
``u_memory.port_wdata[1][138]$_DFF_P_``       -61.8      -26.9      -34.9  -27.9  +3.2  -60.0   +48.5
``u_memory.port_wdata[1][145]$_DFF_P_``       -41.5      -24.8      -16.8  -16.9  +5.9  -60.0   +50.0
``u_memory.port_wdata[1][204]$_DFF_P_``       -36.2      -24.1      -12.1  -12.6  +8.1  -60.0   +47.7
``u_memory.port_wdata[1][214]$_DFF_P_``       -33.2      -22.6      -10.6  -10.3  +8.5  -60.0   +46.5
``u_registers.response_rdata[10]$_DFFE_PP_``  -39.5      -19.6      -20.0  -18.6  -1.6  -52.1   +50.0
============================================  =========  =========  =====  =====  ====  ======  =======

Mean over 20 endpoints: estimated -47.7 ps, extracted -34.3 ps, loss -13.4 ps, of it cell -15.1, wire +3.8, launch clock -55.7.

The ECO on extracted figures
----------------------------

The ECO's swap rounds (``flow/eco.tcl``) no longer aim at a margin. A round
reads the block and its extracted parasitics, swaps threshold voltages with
``repair_timing -sequence vt_swap`` at no margin, reads the extracted
parasitics again (the resizer re-estimates every net that it touches from
placement, which read 17 ps optimistic in r10) and repeats until SS setup is
met on them. The swaps are then made on the database by ``swapMaster``, the
block is extracted again, and the next round starts from that extraction. The
stage ends when SS setup and SS and FF hold are met on a fresh extraction,
and fails after five rounds. On r10's routed block (a trial outside the run,
in a build folder of its own):

.. code-block:: text

   eco: extracted, slow setup WNS -50.8 ps TNS -1.0 ns, hold WNS 42.3 ps
   eco: swap pass 1, extracted parasitics, slow setup WNS -1.9 ps TNS -0.0 ns, hold WNS 42.3 ps
   eco: swap pass 2, extracted parasitics, slow setup WNS 1.3 ps TNS 0.0 ns, hold WNS 42.3 ps
   eco: 84 threshold-voltage swaps listed
   eco: 84 swaps made and extracted
   eco: extracted, slow setup WNS 1.3 ps TNS 0.0 ns, hold WNS 42.3 ps
   eco: closed on extracted parasitics

The swaps read the same slack in the resizer's session, once the extraction
was read again, as after they were made and the block extracted (+1.3 ps),
where r10's margin of 30 ps had needed 139 swaps for +0.6 ps.

Run r11
-------

Run r11 was built from a fresh clone at commit e52354e, which holds the
adopted layer values, the global-route stage without its setup margin and the
ECO's swap rounds. ``make correlate`` on its blocks:

.. code-block:: text

   route: global route, slow setup WNS -211.5 ps TNS -49.5 ns, hold WNS 32.4 ps
   route: after repair, slow setup WNS -78.6 ps TNS -1.2 ns, hold WNS 43.3 ps
   route: detailed route, extracted, slow setup WNS -45.3 ps TNS -0.3 ns, hold WNS 25.9 ps

============================================  =========  =========  =====  =====  =====  ======  =======
end                                           estimated  extracted  loss   cell   wire   launch  capture
============================================  =========  =========  =====  =====  =====  ======  =======
``u_averager.write_sum[2][29]$_DFF_P_``       -69.4      -45.3      -24.2  -14.4  +0.2   -59.9   +45.3
``u_registers.response_rdata[7]$_DFFE_PP_``   -67.0      -38.5      -28.4  -20.5  -2.9   -58.3   +50.1
``u_registers.response_rdata[21]$_DFFE_PP_``  -78.6      -32.0      -46.6  -40.5  -1.8   -58.3   +50.8
``u_averager.write_sum[3][26]$_DFF_P_``       -56.4      -23.4      -33.0  -21.0  -1.5   -59.9   +45.2
``u_registers.response_rdata[25]$_DFFE_PP_``  -71.5      -20.1      -51.4  -43.0  -4.0   -58.3   +51.0
``u_averager.write_sum[2][31]$_DFF_P_``       -53.1      -17.8      -35.2  -22.8  -2.5   -59.9   +45.8
``u_registers.response_rdata[6]$_DFFE_PP_``   -50.8      -17.5      -33.2  -26.7  -2.2   -58.3   +51.7
``u_registers.response_rdata[27]$_DFFE_PP_``  -39.6      -14.6      -25.1  -22.5  -0.1   -58.3   +53.1
``u_registers.response_rdata[31]$_DFFE_PP_``  -34.1      -11.3      -22.8  -20.8  +2.1   -58.3   +51.7
``u_registers.response_rdata[3]$_DFFE_PP_``   -50.4      -10.1      -40.3  -33.2  -3.0   -58.3   +51.6
``u_averager.write_sum[2][25]$_DFF_P_``       -31.6      -9.7       -21.8  -12.7  +0.5   -59.9   +45.3
``u_averager.write_sum[3][24]$_DFF_P_``       -40.1      -8.2       -32.0  -20.4  -1.4   -59.9   +45.1
``u_memory.port_wdata[1][184]$_DFF_P_``       +7.1       -5.8       +12.9  +4.4   +10.5  -60.8   +51.3
``u_averager.write_sum[2][30]$_DFF_P_``       -35.9      -4.5       -31.4  -19.0  -2.4   -59.9   +45.3
``u_registers.response_rdata[16]$_DFFE_PP_``  -26.1      -4.4       -21.7  -18.7  +0.5   -58.3   +51.3
``u_averager.write_sum[2][27]$_DFF_P_``       -32.2      -3.2       -29.0  -19.5  -0.1   -59.9   +45.8
``u_registers.response_rdata[15]$_DFFE_PP_``  -10.4      +0.2       -10.6  -8.4   +2.0   -58.3   +51.4
``u_averager.write_sum[2][26]$_DFF_P_``       -25.5      +0.5       -26.0  -16.7  +1.3   -59.9   +45.3
``u_registers.response_rdata[17]$_DFFE_PP_``  -14.1      +4.2       -18.2  -17.0  +2.9   -58.3   +51.4
``u_registers.response_rdata[29]$_DFFE_PP_``  -41.9      +4.4       -46.3  -36.5  -5.0   -58.3   +50.6
============================================  =========  =========  =====  =====  =====  ======  =======

Mean over 20 endpoints: estimated -41.1 ps, extracted -12.9 ps, loss -28.2 ps, of it cell -21.5, wire -0.4, launch clock -59.1.

The estimate now reads worse than extraction, where r10's read better: the
stage's worst slack was 33 ps below the extracted one (r10: 54 ps above), and
over the 20 worst endpoints the estimate was 28 ps pessimistic on average
(r10: 73 ps optimistic). The aim of 15 ps was not reached. What remains:

* Cells, -21.5 ps on average. The 75th percentile of the capacitance makes
  the typical long net heavy on purpose, and on r11's paths that weighs more
  than on r10's. A value between the median (+31.5 ps on r10) and the 75th
  percentile would be closer on average and lighter on the worst nets.
* Clock, -59 ps at launch and +45 to +53 ps at capture, so a net 6 to 14 ps
  against the estimate. The clock nets extract lighter than the signal nets
  whose values the estimate now takes, and ``set_layer_rc`` can't tell them
  apart.
* The stage's own sequence. Its setup repair ended at -0.3 ps, and the slew
  repair, the hold repair, the legalizer and the incremental routes after it
  took the estimate to -78.6 ps. A last setup repair inside an incremental
  route, tried on r11's ``10_groute.odb`` outside the run, took it back to
  -2.1 ps with hold unchanged (+43.3 ps at SS, +7.7 ps at FF). That change is
  not in the flow, because no whole run has passed with it.

After the ECO the extracted figures are the closing ones (the swap rounds
read the extraction itself): SS setup +0.8 ps, FF hold +5.1 ps, and the
finish stage's extraction and the signoff command agree to the picosecond.

.. code-block:: text

   estimated against extracted, SS setup WNS (ps)
   stage                    r10 estimate  r10 extracted  r11 estimate  r11 extracted
   global route, repaired   +3.2          -50.8          -78.6         -45.3
   after the ECO            +30.7         +0.6           +0.8          +0.8
