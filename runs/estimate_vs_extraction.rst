Estimate against extraction (run R3)
====================================

The route stage of run R3 repaired setup on the global-route estimate (the platform's layer RC
on the stage's own global routes) and ended at +27.2 ps WNS at SS. The extraction of the routed
layout gives -21.7 ps on three endpoints (-30.7 ps TNS), the figure of sign-off run SO2. This
record traces the 48.9 ps between the two and sets the correction for the flow.

Method
------

``scripts/compare_parasitics.tcl`` loads a database as the route stage does (both corners,
functional SDC with the scan input delays, the platform's RC, the stage's routing layers),
reads the SPEF at the slow corner and takes the 20 worst setup endpoints. Each of those paths
is then timed again through the same pins and edges under every estimate, and the report
splits it into launch clock, cell delay, net delay, capture clock and reconvergence pessimism.
The script also compares the slack of every endpoint within 300 ps of failing, the clock
arrivals, and the wire capacitance of every net, and fits each layer's resistance and
capacitance to the extraction by least squares over all nets. The estimates are:

.. list-table::
   :header-rows: 1

   * - Name
     - Parasitics
   * - stage routes
     - ``estimate_parasitics -global_routing`` on the global routes that the route stage kept
       as guides in ``5_1_grt.odb``
   * - fitted caps
     - the same routes with each layer's capacitance replaced by the fitted value
   * - fresh routes
     - ``global_route`` run again with the stage's settings on the same netlist
   * - placement
     - ``estimate_parasitics -placement`` with the tree stage's clock wire model on M5

The stage's routes had to be made again. The detailed router rewrites the guides in
``6_route.odb``, so ``estimate_parasitics -global_routing`` on it finds routes missing and
gives +187 ps. The ``5_1_grt.odb`` in the R3 folder is left from run R1: its estimate gives
+13.2 ps, R1's figure, and its hold buffers differ from R3's. The stage's global routing and
repair were therefore run again in a scratch session from R3's ``5_cts.odb``, on 2 threads
instead of 8. That run gave +27.20 ps and the same repair, with 7 buffers from
``repair_design``, 2 buffers removed, 9 inserted, 44 cells resized and 1 cloned in setup
repair, and 333 hold buffers. It left the same instances, masters and locations as
``6_route.odb``, and its database was written as the stage writes ``5_1_grt.odb``. The script
was run on that database and on ``6_route.odb``, from the root of the checkout with run R3's
folder as the build folder and the scratch session's folder as ``scratch``::

   ODB=scratch/5_1_grt.odb SPEF=build/ssa/6_route.spef \
     openroad -threads 2 -exit scripts/compare_parasitics.tcl
   ODB=build/ssa/6_route.odb SPEF=build/ssa/6_route.spef \
     openroad -threads 2 -exit scripts/compare_parasitics.tcl

Each run takes about a quarter of an hour. For a later run of the flow,
``build/ssa/5_1_grt.odb`` takes the place of the scratch database.

Worst paths
-----------

.. list-table:: The 20 worst setup endpoints at SS, in ps (the endpoints' ``$_DFF_P_`` left out)
   :header-rows: 1

   * - Endpoint
     - Slack extracted
     - Stage routes
     - Fresh routes
     - Placement
     - Data cells, extracted / stage
     - Data nets, extracted / stage
     - Launch clock, extracted / stage
     - Capture clock, extracted / stage
   * - ``u_interleaver.fetch_first[3]``
     - -21.7
     - 34.4
     - -55.6
     - 108.4
     - 927.7 / 892.4
     - 90.4 / 72.7
     - 497.4 / 511.0
     - 419.0 / 434.2
   * - ``u_interleaver.fetch_first[6]``
     - -5.7
     - 61.1
     - 60.6
     - 155.4
     - 849.7 / 825.3
     - 152.5 / 113.8
     - 497.4 / 511.0
     - 419.1 / 434.6
   * - ``u_interleaver.fetch_first[0]``
     - -3.3
     - 27.2
     - 21.7
     - 90.3
     - 912.8 / 899.0
     - 89.1 / 75.9
     - 497.4 / 511.0
     - 419.0 / 434.4
   * - ``u_interleaver.fetch_first[9]``
     - 4.4
     - 82.9
     - 70.9
     - 158.6
     - 891.2 / 849.8
     - 100.4 / 67.5
     - 497.4 / 511.0
     - 419.1 / 434.6
   * - ``u_interleaver.fetch_first[2]``
     - 15.1
     - 74.6
     - 161.5
     - 217.5
     - 820.4 / 803.7
     - 160.4 / 121.1
     - 497.5 / 511.0
     - 418.5 / 433.9
   * - ``u_sort8.fill_data[295]``
     - 22.2
     - 34.0
     - 38.7
     - 78.5
     - 870.6 / 883.3
     - 104.2 / 85.5
     - 434.7 / 448.2
     - 380.8 / 395.8
   * - ``u_interleaver.fetch_first[10]``
     - 22.5
     - 90.8
     - 98.7
     - 177.2
     - 833.3 / 812.5
     - 140.7 / 96.8
     - 497.4 / 511.0
     - 419.1 / 434.6
   * - ``u_reg_file.access_rdata[15]``
     - 28.6
     - 40.5
     - 24.6
     - 76.2
     - 934.9 / 947.8
     - 126.2 / 106.7
     - 386.1 / 404.6
     - 425.2 / 446.7
   * - ``u_reg_file.access_rdata[18]``
     - 28.6
     - 37.7
     - 20.8
     - 76.6
     - 931.6 / 945.8
     - 127.7 / 108.3
     - 386.1 / 404.6
     - 423.7 / 444.9
   * - ``u_reg_file.access_rdata[12]``
     - 29.1
     - 40.7
     - 26.3
     - 76.4
     - 934.4 / 947.7
     - 126.2 / 106.6
     - 386.1 / 404.6
     - 425.1 / 446.7
   * - ``u_reg_file.access_rdata[14]``
     - 31.2
     - 40.3
     - 24.4
     - 76.4
     - 932.0 / 946.2
     - 127.1 / 108.3
     - 386.1 / 404.6
     - 425.2 / 446.5
   * - ``u_reg_file.access_rdata[13]``
     - 32.0
     - 39.1
     - 22.1
     - 76.3
     - 930.1 / 945.0
     - 126.2 / 107.9
     - 386.1 / 404.6
     - 423.7 / 444.9
   * - ``u_reg_file.access_rdata[10]``
     - 32.1
     - 40.2
     - 24.3
     - 77.3
     - 930.1 / 944.8
     - 125.2 / 106.4
     - 386.1 / 404.6
     - 423.0 / 444.3
   * - ``u_reg_file.access_rdata[19]``
     - 32.2
     - 42.9
     - 29.2
     - 82.0
     - 929.3 / 942.1
     - 127.0 / 107.4
     - 386.1 / 404.6
     - 423.8 / 444.8
   * - ``u_sort8.fill_data[299]``
     - 32.9
     - 48.1
     - 51.7
     - 95.1
     - 859.9 / 873.0
     - 105.6 / 83.6
     - 434.7 / 448.2
     - 383.7 / 398.1
   * - ``u_interleaver.fetch_first[5]``
     - 33.6
     - 85.9
     - 97.2
     - 118.8
     - 871.4 / 847.6
     - 91.5 / 66.5
     - 497.5 / 511.1
     - 419.1 / 434.6
   * - ``u_reg_file.access_rdata[2]``
     - 33.9
     - 47.0
     - 40.8
     - 78.0
     - 933.0 / 947.7
     - 116.6 / 93.5
     - 386.1 / 404.6
     - 423.6 / 444.8
   * - ``u_interleaver.fetch_first[8]``
     - 34.2
     - 84.2
     - 93.2
     - 122.2
     - 857.8 / 836.8
     - 105.4 / 79.7
     - 497.5 / 511.1
     - 419.0 / 434.4
   * - ``u_reg_file.access_rdata[11]``
     - 34.4
     - 38.9
     - 25.3
     - 75.7
     - 929.4 / 945.9
     - 124.4 / 106.9
     - 386.1 / 404.6
     - 423.7 / 444.9
   * - ``u_reg_file.access_rdata[17]``
     - 34.6
     - 41.5
     - 23.5
     - 77.8
     - 927.8 / 943.0
     - 126.2 / 107.6
     - 386.1 / 404.6
     - 423.6 / 444.7

The stage's worst endpoint, ``fetch_first[0]`` at +27.2 ps, ends at -3.3 ps, and the extracted
worst, ``fetch_first[3]``, stood at +34.4 ps on the estimate. The 56.1 ps that this path loses
are made of 35.3 ps more cell delay and 17.7 ps more net delay on the data path, a launch
clock 13.6 ps earlier (a gain) against a capture clock 15.2 ps earlier, and 1.4 ps less
reconvergence credit. Over all 20 paths the mean loss is 29.1 ps, of which net delay takes
23.5 ps, cell delay 1.4 ps, the clocks 2.3 ps, reconvergence credit 1.3 ps and setup times
0.6 ps. The interleaver's
``fetch_first`` paths lose 30.5 to 78.5 ps each, while the register file's read paths lose 4.5
to 13.1 ps, their cells being faster on the extraction than on the estimate.

Net delay and cell delay
------------------------

The net delay grows most on the far loads of long nets with many loads, and the slew at those
loads grows with it. The largest changes, extracted against stage routes, are listed below.

.. list-table:: Stages of the worst paths, in ps and fF
   :header-rows: 1

   * - Pin
     - Delay
     - Slew
     - Load (driver pins)
   * - ``_52600_/B1``, net delay
     - 91.2 / 65.9
     - 284.4 / 214.6
     -
   * - ``_52375_/A3``, net delay from ``place8441`` (25 loads)
     - 44.2 / 25.4
     - 170.8 / 122.8
     -
   * - ``_51116_/A2``, net delay
     - 42.5 / 24.6
     - 167.6 / 121.5
     -
   * - ``_50746_/Y``, ``NAND2x1``
     - 122.4 / 111.7
     - 268.7 / 235.4
     - 16.78 / 14.73
   * - ``_52391_/Y``, ``AND4x1``
     - 98.1 / 88.2
     - 146.2 / 125.5
     - 10.76 / 9.16
   * - ``_52375_/Y``, ``OA33x2``
     - 70.6 / 62.2
     - 23.9 / 20.7
     - 1.27 / 1.09

The cells lose time through their loads, 14 to 18% above the estimate for the three cells in
the table, and through the slower input slew that the far loads see. The nets of the 20 paths
lie mostly on M3 and M5. Taken by the layer that carries most of each net's global-routed length,
the 56 M3 nets (2,333 um) have 430.5 fF extracted against 388.3 fF estimated (+10.9%), the 20
M5 nets (1,466 um) 281.5 against 254.2 fF (+10.7%), and the 42 M2 nets 62.0 against 66.1 fF
(-6%). The router did not make these nets longer. In the routed database, the path nets that
lie mostly on M3 have 2,613 um of detailed route against 2,704 um of fresh global route, and
per micron the platform's resistance is not below the extraction's (see below). The extra
delay therefore comes from how the wire is laid out between the driver and each load, which
a global route does not show, and these measurements do not separate it further.

Design-wide the estimate is not optimistic. On the stage routes the signal nets carry 114,625
fF of wire capacitance against 108,555.8 fF extracted (+5.6%), and the clock nets 17,405
against 18,051 fF (-3.6%). Fitted against the detailed routes of all 64,154 signal nets, the
extraction matches the platform's capacitance within 8% on M2 to M5 (M3 +7%, M5 +8%), is 13%
lower on M6 and 37% higher on M7, which carries 6% of the wire. Its resistance is lower than
the platform's on M2, M3 and M4 (by 36%, 14% and 11%) and equal on M5 to M7, and the fitted
via resistances (17.5, 17.7, 17.7, 12.2, 12.2 and 8.6 ohm for V1 to V6) come within 5% of the
platform's.

Spread
------

The error is a tail rather than a bias. For the 567 endpoints within 100 ps of failing on the
extraction, the stage routes' slack less the extracted slack has a mean of -3.4 ps (the
estimate slightly pessimistic), a deviation of 14.7 ps, a 90th percentile of 10.5 ps, a 99th
percentile of 55.2 ps and a worst of 78.5 ps. The global routes themselves move the result:
fresh routes on the same netlist give -20.1 ps WNS when made in ``6_route.odb`` and -74.3 ps
when made in ``5_1_grt.odb``. Repair works on one set of routes, fixes what those routes show
and leaves the endpoints where they happen to be optimistic, so the extracted worst paths are
the estimate's most optimistic ones.

Scaling the layers does not remove the tail. With each layer's capacitance fitted to the
extraction on the stage routes (M2 0.1558, M3 0.1654, M4 0.1786, M5 0.1847, M6 0.1511 and
M7 0.1998 fF/um), the mean error goes to +0.5 ps but the 99th percentile to 61.3 ps, and the
estimated WNS rises to +32.4 ps, further from the extraction.

Clock paths
-----------

The estimates put the clock about 19 ps later than the extraction (mean ``clk_core`` register
arrival 451.9 ps on the stage routes against 432.9 ps, early and late averaged). Launch and
capture move together, so the clocks cost the 20 paths only 2.3 ps and the reconvergence
credit 1.3 ps.

The 13 SRAM clock pins arrive 94.4 ps ahead of the registers' mean in the project's clock tree
report (376.8 against 471.2 ps at SS, late arrivals). That is 38.3 ps between the late mean and
the early-and-late mean that the tree stage balances to, and 56.1 ps between that mean and the
SRAM clocks. The estimates show the same 56 ps: 56.5 ps on the stage routes and 56.3 ps on the
placement estimate with the tree stage's clock model, so estimation is not the cause. The tree
stage takes its target (386.7 ps) while the SRAM clock pins are off the root, and the 13 chain
buffers then load the ``clk_core`` port net, which delays every register. In ``5_cts.odb`` the
register mean is 438.1 ps with the chains and 385.5 ps with their 13 inputs taken off the
port net. The SRAM clocks were thus balanced to a mean that no longer held once the chains
were in place.

Correction
----------

The route stage's setup margin is raised by the measured figure. ``fetch_first[3]`` lost
56.1 ps between the stage's estimate and the extraction (the 99th percentile of the
near-failing endpoints is 55.2 ps), and hold repair and the incremental routing after setup
repair took 10.9 ps off the stage's worst slack (+38.05 ps after setup repair, +27.2 ps at the
end). Setup repair is therefore asked for 67 ps. On the stage routes of R3, 193 endpoints lie
below 66 ps, against 4 below the present 36 ps. In the settings, under the routing stage::

   # global-route repair
   # The global-route estimate of run R3 was up to 56 ps optimistic on its worst extracted
   # path, and hold repair took back 11 ps after setup repair.
   set route_setup_margin 67

and in the route stage::

   repair_timing -setup -setup_margin $route_setup_margin

The platform's ``setRC.tcl`` stays as it is. The tree stage's SRAM balance should take its
target again after the chains are connected, which is a change to the tree stage and not to
the parasitics.

At the 960 MHz period (1041.7 ps), ``scripts/report_margin.tcl`` gives -57.6 ps WNS, -268.2 ps
TNS and 22 failing endpoints on the extracted layout of R3, against -21.7 ps, -30.7 ps and 3
at 1077.6 ps. The figures at 1077.6 ps equal those of SO2's timing report (-21.66 ps,
-30.67 ps, 3 endpoints), which times the same database and the same extraction.

Not checked
-----------

The raised margin was not run through detailed routing and extraction, so its effect on the
extracted slack, on area and on hold is not measured, and the error tail may change once
repair works on more endpoints. The spread comes from one layout and one corner (SS), and hold
at FF was not compared. The extracted coupling capacitance is grounded at its full value,
as ``read_spef`` does by default, and no crosstalk delay was computed. The estimates keep no
resistor network to sum, so wire resistance was compared through the layer fit only. The
tree stage's change was not tried.
