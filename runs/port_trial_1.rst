fec_port, first netlist through detailed placement
===================================================

The first complete netlist of the partition (23,404 cells, 4,555 registers, 479 clock gates, three
RM_IHPSG13_2P_512x32_c2_bm_bist) was taken through floorplan, scan insertion, global placement and
detailed placement with ``make fec_port-timing``. Timing is at the slow corner with ideal clocks,
placement parasitics, the 5% derate and the setup uncertainty of the functional constraints, with
the scan flops and clock gates in the netlist.

Floorplan
---------

Synthesis reported 878,442 um2, of which the SRAMs take 451,950 um2. With every register counted at
the size of its scan flop the floorplan script asked for a core of 1,210 x 1,474 um, so the die is
1,230.24 x 1,496.88 um. That is larger than the planned 1,150 x 1,400 um because the netlist has
23,404 cells against the estimate of 18,000. The outline follows the netlist, so the plan's figure
is to be corrected, not the core.

An earlier floorplan with the SRAMs 10 um inside the west core edge left rail pieces between the
edge and the macros that no strap could reach (182 vias missing, PDN-0110). The SRAMs now sit flush with
the west core edge and SRAM A with the south edge, and the grid checks clean.

Placement
---------

The register clusters land where the plan puts them. Centres of the named registers, in um:

======================= ============ ==============================================
unit                    centre       place in the plan
======================= ============ ==============================================
u_deinterleaver         329, 425     channel between SRAM A and SRAM B
u_syndrome              400, 858     above SRAM B
u_key_equation          861, 741     between SRAM B and SRAM C
u_chien_search          997, 854     east of SRAM C
u_forney                426, 1311    above SRAM C
u_codeword_buffer       342, 1215    above SRAM C, at its pins
u_uplink_encoder        923, 1345    north east, under the uplink pins
======================= ============ ==============================================

Results
-------

========== ========= ========= ========= ============
clock      period    WNS       TNS       limit (5%)
========== ========= ========= ========= ============
clk_sym    5.714     +0.010    0.000     -0.286
clk_half   11.428    +1.790    0.000     -0.571
clk_qtr    22.856    +2.350    0.000     -1.143
========== ========= ========= ========= ============

Utilization was 55.7% after global placement (overflow 0.099) and 54.6% after detailed placement,
within 53 +- 3%. The four chains hold 1,138 or 1,139 flops each, with two lockup latches.

The worst clk_sym path is the errata evaluator of the key equation, from
``u_key_equation.evaluating`` to ``u_key_equation.omega[1]``::

  6    0.123    0.396    0.453    1.612 ^ rebuffer7647/X (sg13g2_buf_2)
  2    0.046    0.614    0.587    3.673 ^ _28540_/Y (sg13g2_xnor2_1)
                                  0.014   slack (MET)

Two xnor stages drive 46 fF and 20 fF of wire, so the evaluator's products are spread over the key
equation area. That is the first path to watch once the clock tree adds its skew.

Setup repair after placement
----------------------------

The placement steps of the flow size cells only for slew, capacitance and fanout, so the slack above
is what global placement's timing-driven pass left. A setup repair on placement parasitics was added
at the end of detailed placement (``flow/place_repair.tcl``), for both levels, after the top showed
the need (``top_trial_1.rst``). Hold is left to the clock tree. On the same netlist it gave:

========== ============= ============
clock      before        after
========== ============= ============
clk_sym    +0.010        +0.280
clk_half   +1.790        +1.340
clk_qtr    +2.350        +2.160
========== ============= ============

The worst clk_sym endpoint is now the discrepancy register ``u_key_equation.delta[3]``, the loop the
plan names as the key-equation hazard, with 0.28 ns to spare.

Pins for the top
----------------

The top puts its two buffer SRAMs just above the partition's north edge, and the trial route of the
top showed wires trapped under them (``top_trial_4.rst``). The north data pins now keep out of the
SRAMs' span, and only the clock and reset pins stay at the centre of the edge. With that floorplan
(``port_trial_3``) clk_sym has +0.48 ns, clk_half +2.01 ns and clk_qtr +2.36 ns, and a trial global
route of the partition has no overflow.

Not checked
-----------

Clock tree, routing, hold with real clocks and the fast corner were not run. The hold figure in the
table is with ideal clocks.
