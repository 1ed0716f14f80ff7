run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
port_trial_1,fec_port,detailed placement,0.010,0.000,0.319,,,973625,"first netlist, 23404 cells; clk_half +1.790, clk_qtr +2.350; no setup repair after placement"
port_trial_2,fec_port,detailed placement,0.280,0.000,0.319,0,,972861,"setup repair after detailed placement; clk_half +1.340, clk_qtr +2.160; trial global route without overflow"
port_trial_3,fec_port,detailed placement,0.480,0.000,0.286,0,,974995,"north data pins clear of the top's buffer SRAMs; clk_half +2.010, clk_qtr +2.360"
top_trial_1,fec_top,detailed placement,-0.250,-0.630,,,,,"first top, 31518 cells; clk_sym -0.120 at scan_out[14], clk_half -0.250 at u_port2/rst_half_n"
top_trial_2,fec_top,detailed placement,-0.330,-0.960,,,,,"scan pins above their partitions; clk_sym -0.330 on the divider phase fan-out, clk_half -0.390"
top_trial_3,fec_top,detailed placement,0.480,0.000,0.873,27008,,8910821,"setup repair after detailed placement; clk_sym +0.930, clk_qtr +1.080; trial global route overflows"
top_trial_4,fec_top,detailed placement,0.790,0.000,,18304,,,"partition data pins clear of the buffer SRAMs; clk_sym +1.080, clk_half +0.800, clk_qtr +0.790"
top_trial_5,fec_top,detailed placement,-0.540,-5.050,,243,,,"partition row and the strip below it blocked; PHY port buffers pushed north, clk_sym -0.540 at u_port3/phy_rx_frame"
top_trial_6,fec_top,detailed placement,0.830,0.000,,8814,,,"only the partition row blocked; clk_sym +0.920, clk_qtr +1.170; logic in the south strip routed across the partitions"
top_trial_7,fec_top,detailed placement,0.800,0.000,0.817,390,,8908323,"south strip open only under the PHY pins; clk_sym +1.080, clk_half +0.880, clk_qtr +0.800"
top_trial_8,fec_top,detailed placement,1.010,0.000,1.037,468,,8910317,"next top netlist, 31122 cells, same floorplan; clk_sym +1.050, clk_half +1.010, clk_qtr +1.160"
port_cts_trial,fec_port,clock tree,-0.526,,,,,,"clock tree with the stock settings; clk_half skew 860 ps between the SRAMs and their registers; SDC not read again after the tree"
top_trial_9,fec_top,detailed placement,0.770,0.000,,,,,"top netlist of 31137 cells in the default build folder; clk_sym +0.800, clk_half +0.770, clk_qtr +1.010"
port_clock_tree,fec_port,clock tree,,,,,,,"trees alone on port_trial_3: no buffer distance 764 buffers and 8 levels on clk_sym; -max_skew 0.2 takes clk_half skew from 898 to 191 ps; SRAMs on their registers' leaf nets 197 ps"
port_route_1,fec_port,sign-off,-0.026,-0.048,0.090,2,,997593,"first routed run, flow extraction after the routed repair; sign-off slack passed; clock slew 150.12 ps, diode names, scan_out cells; drc stopped unfinished"
port_route_2,fec_port,final,0.091,0.000,0.110,1,0,,"shift scenes defined before the shift constraints are read; no bogus delay cells on the inputs"
top_cts_1,fec_top,clock tree,,,,,,,"stock tree and trunk; the builder delayed the divider with the clk_sym sinks, clk_half at 6.81 ns; balance buffer refused on a dont_touch root"
top_cts_2,fec_top,clock tree,-4.445,,-3.006,,,,"root registers off the pin; a lockup latch left on it got 3.5 ns of buffers; partition pins at 6.79 ns"
top_cts_3,fec_top,clock tree,-2.692,,-1.926,,,,"placed partition view: 3.2 pF on its clk_sym pin, trunk tap 1.66 ns; views of the routed trial partition from here"
top_cts_4,fec_top,clock tree,-1.257,,0.100,,,,"all sinks but the matched delay off the pin; pins 2.14 to 2.20 ns; lockup latch into the root registers' scan input"
top_cts_5,fec_top,clock tree,0.308,,0.050,,,,"latch ahead of the root registers taken out; strip 40 um, channel 80 um, hold margin 0.05"
top_cts_6,fec_top,clock tree,0.014,,0.050,,,,"one aim for all trees; pins 2.61 to 2.85 ns, registers 3.88 to 4.02 ns, host_clk 2.445 ns"
top_route_1,fec_top,global route,,,,18,,,"strip 20 um, channel 60 um; 5195 tracks over the adjusted capacity; 2359 hold buffers after the route"
top_route_2,fec_top,global route,,,,77,,,"strip 40 um, channel 80 um; 15103 over the adjusted capacity; 3278 hold buffers"
top_route_3,fec_top,global route,,,,50,,,"partition top edge on a tile boundary; tightest at the SRAM pair ends in the strip"
top_route_4,fec_top,global route,,,,158,,,"layer adjustment 0.15 and no repair after the route; worse"
top_route_5,fec_top,global route,,,,0,,,"adjustment 0.3, strip free of cells but the trunk row, no repair after the route; 3783 over the adjusted capacity"
port_route_3,fec_port,sign-off,0.427,0.000,0.127,1,0,998531,"SRAM leaf buffer made sg13g2_buf_8, diode names without brackets, scan_out buffers; sign-off slack, clocks, power and drop passed; scan_in[0] without a cell; drc stopped unfinished"
port_route_4,fec_port,final,0.676,0.000,0.140,,0,,"whole flow again on the constraints with 20% budgets on the phase and reset inputs; flow extraction"
top_final_1,fec_top,final,0.790,0.000,0.052,0,0,,"routed on the partition's r5 views; flow extraction after the routed repair; flat clock report: clk_half skew 0.716 ns, clk_sym to clk_half 0.620 ns; clk_sym port buffer fanout 12"
port_route_5,fec_port,sign-off,0.371,0.000,0.113,2,0,995755,"buffer at every port that meets logic; sign-off passed 27 checks with drc and lvs; structure (lockup latches, scan_mode unread) pending; hand-off views written"
top_final_2,fec_top,final,0.719,0.000,0.050,0,0,,"two root buffers at the clk_sym pin; trees balanced again on the global route; clk_half skew 0.439 ns, clk_sym to clk_half 0.531 ns slow"
top_final_3,fec_top,final,0.062,0.000,0.050,0,0,,"trees balanced once more on extracted wires after detailed routing; flat skew 0.675 and 0.653 ns, crossing 0.693 ns; taken out"
top_final_4,fec_top,final,0.719,0.000,0.050,0,0,,"as top_final_2, the database handed to sign-off"
top_final_5,fec_top,sign-off,0.099,0.000,0.031,0,0,905530,"nets named apart from their buffers, slew and capacitance margins 20%, routed hold margin 0.1; sign-off slack passed in both modes at three corners; flat clk_half skew 0.821 ns, clk_sym 0.616 ns, crossing 0.520 ns slow"
port_route_6,fec_port,final,0.491,0.000,0.139,,0,,"outline grown to 1,262.40 x 1,534.68 um for the routed area at 53%"
port_route_7,fec_port,final,0.619,0.000,0.125,,0,,"cuts priced at the technology LEF's resistance in every stage; trees built of buffers"
signoff_port_7,fec_port,sign-off,0.867,0.000,0.105,,0,1939600,"whole sign-off of port_route_7 with the narrowed multicycles: SIGNOFF PASS, utilization 53.2%"
top_route_6,fec_top,sign-off,0.046,0.000,-0.082,,0,,"grown outline, strip straps under the partitions; drop 0.12% (was 2.55%); partial sign-off: three pins over 300 fF, hold at scan inputs"
top_route_7,fec_top,sign-off,-0.078,,-0.243,,0,,"cuts at the LEF's resistance; trees balanced on the global route came out 0.6 ns early at the top; partial sign-off: hold at every partition input"
top_route_9,fec_top,final,-0.913,,0.025,,0,,"trees balanced at the muxes and in four rounds on the routed wires; the flow read the PHY budget before the parasitics"
top_route_10,fec_top,sign-off,-0.450,,0.039,,0,,"constraints read after the parasitics; partial sign-off: output path from buffer 3 -0.45 ns, two pins over the slew limit"
top_route_12,fec_top,sign-off,0.155,0.000,0.039,,0,,"routed repair aimed at 0.7 ns, drivers across the partition row made strong; partial sign-off passed slack, electrical, clocks and ir; flat clk_half skew 0.709 ns slow"
top_route_13,fec_top,sign-off,0.270,0.000,0.040,,0,,"outlying leaves of the top's trees trimmed; flat clk_half skew 0.518 ns slow; one SRAM output pin 64.47 fF over 64"
top_route_15,fec_top,sign-off,0.139,0.000,0.036,,0,,"SRAM outputs with a long net buffered at the pin; partial sign-off passed slack and electrical; flat clk_half skew 0.508 ns slow; flat func hold -0.012 ns fast"
top_route_16,fec_top,final,0.589,0.000,0.029,,0,,"routed repair given eight rounds; it still stopped after two, hold unchanged"
top_route_17,fec_top,sign-off,0.126,0.000,0.086,,0,,"hold repair may take setup slack down to 0.2 ns; flat func hold fast still -0.012 ns; one net 301.2 fF; taken out"
port_route_8,fec_port,sign-off,0.491,0.000,0.124,,0,,"hold uncertainty 0.39 ns at crossings between the three clocks; each clock's mean register arrival written beside the views; partial sign-off passed parasitics, slack, sdc, clocks and electrical"
top_route_18,fec_top,sign-off,0.021,0.000,0.017,,0,,"trunks balanced to the partition's mean register arrival; flat func hold +0.057 ns fast; top registers 4.0 ns and host_clk 2.557 ns slow, from the tree step's delay cells"
top_route_19,fec_top,final,,,,,,,"tree step's delay cells taken out behind the muxes, no buffer at the mux; top registers 3.94 ns, host_clk 2.550 ns by the balance log; not timed"
top_route_20,fec_top,sign-off,0.144,0.000,0.003,,0,,"buffer beside each mux ahead of the top's tree, host_clk chain in two passes; top registers 3.68 ns; flat func hold +0.073 ns fast; flat clk_half skew 0.803 ns slow"
top_route_21,fec_top,sign-off,0.095,0.000,0.003,,0,,"late leaves strengthened up to their clock gate; flat func hold +0.075 fast, +0.247 slow; flat clk_half skew 0.752 ns slow; commit 3140e1a"
top_route_22,fec_top,sign-off,0.079,0.000,0.006,,,,"ECO rerun of the 3140e1a layout; strengthened buffers that legalization moved over 10 um taken back a drive step; sign-off clocks pass, slew 70.5 ps; flat clk_half skew 0.651 ns slow from a 1.6 kohm route of one gated tree's net"
top_route_23,fec_top,sign-off,0.055,0.000,0.003,,,,"as top_route_22 with the row drivers left strong and a second pass over early leaves (none found); sign-off clocks pass, slew 70.5 ps; flat clk_half skew 0.473 ns slow, 0.263 ns fast; the committed flow"
eco1_top_1,fec_top,sign-off,-0.019,-0.019,0.043,,,,"release 1.1 ECO at f88e768 on the 1.0 routed top, sign-off of frozen, slack, electrical and clocks only; 1140 pins over 0.6 ns at slow; 98 partition outputs over 20 fF; frozen exception matched nothing"
eco1_top_2,fec_top,sign-off,0.081,0.000,0.043,,0,912571,"release 1.1 ECO at e6c9636 in make signoff; electrical fails on 600 pins (243 nets) over 0.6 ns at slow, every other check passes; PHY receive hold +0.043 ns; hand-off equals sign-off"
port_1,fec_port,sign-off,0.880,0.000,0.114,,,,"release 1.2: 0.6 ns edge limit and input budget in the partition's constraints, outline held at release 1.0's; partial sign-off passed slack and electrical"
top_1,fec_top,clock tree,,,,,,,"release 1.2 trial: pin windows and buffers, clock rule at twice width and spacing; stopped at the tree stage, clock room padding failed the legalizer's check at fixed root cells"
top_3,fec_top,detailed route,,,,13174,3848,,"clock rule at twice width and spacing on 764 nets above the leaves; faults in port 2's channel"
top_4,fec_top,detailed route,,,,13818,4004,,"twice spacing above the leaves, twice width on the trunks; stopped after seven rounds"
top_6,fec_top,sign-off,-0.480,,,12086,0,,"port buffer channel 100 um; partial sign-off: frozen passed, root register scan input -0.48 ns, 142 pins over 0.6 ns on test control nets, two SRAM outputs over 64 fF"
top_7,fec_top,routed balance,,,,13147,,,"pin windows closed after the buffers; tree aims back at release 1.0's; a short after a routed balance route stopped the extraction"
top_8,fec_top,routed balance,,,,12621,,,"test control nets repaired with case analysis lifted; routed balance mean 4.28 ns against 3.80 at release 1.0; stopped"
top_11,fec_top,clock tree,,,,,,,"spare cells at the top: phase and reset copies legalized under the partitions, clk_sym tree 22 to 29 buffers deep; stopped"
signoff_make_7_port,fec_port,sign-off,0.502,0.000,0.124,,0,564953,"release 1.2 make signoff at b503dfa: SIGNOFF PASS and release bars pass; 41 spare groups; utilization 54.1%"
signoff_make_7_top,fec_top,sign-off,-0.208,,0.064,14452,4,961580,"release 1.2 make signoff, top routed stages at 340005a: SIGNOFF FAIL on slack (PHY receive setup, recovery -0.146), electrical (23 pins up to 0.771 ns), drc (4 NW.b)"
top_12c,fec_top,sign-off,-0.195,,,,,,"second layout at 5e56674: PHY receive delay cells swapped for sg13g2_buf_2, routed repair slew margin 25%; setup -0.195 on the output path, PHY -0.095, recovery +0.006, 25 slow pins"
probe12,fec_top,final,,,,,0,,"clock and routing stages at 4 threads against 8 on the placed top of b503dfa: routed DEF byte for byte the same"
make13,fec_top,sign-off,0.037,,0.032,,,,"make signoff at 101feb9 with the top's ECO: setup and hold met, 2 pins up to 0.607 ns over the edge limit; LVS stopped (partition not yet recorded)"
make14,fec_top,sign-off,0.042,,0.017,,0,,"make signoff at 5699916: SIGNOFF PASS of both levels and release bars; clock report clk_half 0.600 ns, boundary check 4 outputs of u_port2 over 20 fF"
make15,fec_top,sign-off,0.042,,0.017,,0,,"make signoff at c9c235c from an empty build folder: every figure as make14; hand-off timing equal to sign-off within 1 ps"
probe15,fec_top,final,,,,,0,,"tree, routing and ECO at 4 threads against 8 from the placed top of make15: routed and ECO DEF byte for byte the same"
make16,fec_top,sign-off,-0.031,,0.089,,0,,"make signoff at b5010f2, top logic lifted out of the strip under the partitions: 13 PHY receive ends miss setup behind inverter pairs of the repair; boundary 41 inputs outside; clk_half flat skew 0.630 ns"
make17,fec_top,sign-off,0.179,,0.027,,0,945335,"make signoff at 5171384: SIGNOFF PASS of both levels and release bars; boundary check passes; clock report clk_half 0.646 ns"
make18,fec_top,sign-off,0.035,,0.026,,0,,"make signoff at cb813df, stronger clock buffers kept in place: electrical fails, 8 pins over 0.6 ns at slow up to 1.211 ns; taken back in f06bb03"
probe16,fec_top,final,,,,,0,,"tree, routing, routed balance and ECO at 4 threads against 8 from the placed top of make17: every stage and the ECO DEF byte for byte the same"
port_p1,fec_port,sign-off,0.865,,0.133,,0,571296,"partition of the resync count and crossing assertions at ee02c2c: electrical fails, 6 scan enable pins at 0.6085 ns"
port_p2,fec_port,sign-off,0.865,,0.133,,0,571296,"partition with the test net drivers strengthened on the routed wires (610d5ec): SIGNOFF PASS"
control_p0,fec_top,global route,,,,15745,,,"release 1.2 RTL (83ec076) with the tools of 2026-12-23: 51.4% of the free core, 3.83 m after global placement; routed"
top_p1,fec_top,global route,,,,67299,,,"packed beats (a7bfe2e): GRT-0116, 1141 nets across port 1's buffer channel against 643 tracks"
top_p2,fec_top,global route,,,,59115,,,"one byte write a slot, no grant path into packet starts (ce409c8): GRT-0116, 54.5% of the free core, 4.96 m"
top_p3,fec_top,global route,,,,64275,,,"density target 0.65 (33992fb): GRT-0116, 5.35 m; taken back in e8c80f6"
top_p4,fec_top,detailed route,-6.080,-70.500,,19230,0,854120,"probe, SRAM access in the cycle of its decision (033a282 without ff4651a): routed, 4.00 m after global place; flow's own report after the routed balance; hold delay chains on the SRAM inputs"
top_p5,fec_top,detailed route,,,,13550,0,849555,"033a282: routed, stopped in the routed balance after top_p4's timing was read; taken back in 00b5daa"
top_p6,fec_top,routed balance,,,,13968,,,"two read places (be5a67e), 8 threads, SRAM supply pairs at 16 um: 3.79 m after global place, detailed route clean; routed balance stopped at route faults by port 1's SRAM pin edges (2babe8a: 17 after six calls; bb4f01a: 28 to 114 after routing again from new guides)"
top_p7,fec_top,sign-off,0.238,0.000,0.042,13298,0,939660,"SRAM supply pairs at 32 um (6a4d9a7), 4 threads: routed balance and ECO without a route fault; make signoff at 6a4d9a7 repeated it; sign-off figures of signoff_make_11.rst"
top_u1,fec_top,global route,,,,28384,,,"per-byte user bits after the grant (65d4dc6), 4 threads: configuration engine over port 1's channel, 4.34 m after global place; GRT-0116, 501 edges short of free tracks, tightest 166%"
top_u2,fec_top,global route,,,,43250,,,"user bits per source ahead of the grant (b22e196): engine at the west end of port 2's stack, 4.70 m; GRT-0116, 2033 edges short, tightest 203%"
top_u3,fec_top,global route,,,,41798,,,"byte count into the arbiter (c35598f): engine at port 2, 4.61 m; GRT-0116, 1730 edges short, tightest 206%"
top_u4,fec_top,global route,,,,39054,,,"top_u3 with Metal5 supply pairs at 64 um over the buffer SRAMs (scratch): 4.60 m; GRT-0116, 1866 edges short, tightest 203%"
top_u5,fec_top,global route,,,,36063,,,"byte count with the user bits after the grant (scratch): engine over port 1, 4.37 m; GRT-0116, 506 edges short, tightest 173%"
top_u6,fec_top,global route,,,,12670,,,"stream form after the output register (aa7a007, first in a scratch clone): engine in the north-east, 3.78 m; 31 edges short, tightest 136%"
top_p8,fec_top,sign-off,0.168,0.000,0.064,12670,0,948516,"make signoff at aa7a007 repeated top_u6 through the ECO; sign-off figures of signoff_make_12.rst"
