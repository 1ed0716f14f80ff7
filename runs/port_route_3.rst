fec_port, shift hold, SRAM leaf and port cells
==============================================

The second and third routed runs mended the faults that ``port_route_1`` left: bogus hold cells
from the shift mode, the slow SRAM leaf, the names of the input diodes and the scan outputs without
a cell of their own. The netlist and the floorplan are those of ``port_route_1``.

Shift mode read without scenes
------------------------------

The shift constraints were read into a second timing mode before that mode had scenes. Their port
budgets ask for the mean register arrival when the file is read, found none, and so counted every
functional input from an ideal clock edge 1.4 ns ahead of the registers. Hold repair then put up to
1.57 ns of delay cells on inputs such as ``div_phase[0]``, which cost setup in the functional mode.
The clock tree stage and the routed repair now define the shift scenes first, then read the file,
and repair both modes in one pass. In ``port_route_2`` the routed setup slack at the slow corner
went from -0.026 to +0.091 ns with hold unchanged.

SRAM leaf
---------

Sign-off measured 150.12 ps at the typical corner on the registers of the leaf that also clocks
SRAM B, against a limit of 150 ps. The SRAM clock pins add their load and wire to the leaf's
``sg13g2_buf_2``. The flow now makes the buffer of each leaf that takes an SRAM an
``sg13g2_buf_8``. No clock pin is above 120 ps at the typical corner since.

Input diodes and scan outputs
-----------------------------

The input diodes are named after their ports with brackets dropped (``input_diode_up_keep_3``),
so the extracted parasitics name them back, and each output that also feeds logic gets a buffer
before the pin. ``port_route_3`` then left one fault of this kind, ``scan_in[0]``, whose chain
starts on a scan input with no cell in front of it. ``port_route_5`` treats inputs alike.

Results
-------

Routed timing of the flow's extraction, one mode and corner a session, and sign-off of
``port_route_3``:

=============================== =========== =========== =========== ===========
figure                          route 1     route 2     route 3     sign-off 3
=============================== =========== =========== =========== ===========
func setup, slow (ns)           -0.026      +0.091      +0.109      +0.427
func hold, slow (ns)            +0.335      +0.328      +0.337      +0.346
func hold, fast (ns)            +0.115      +0.110      +0.115      +0.127
shift hold, fast (ns)           +0.090      +0.140      +0.139      +0.127
=============================== =========== =========== =========== ===========

Sign-off read the constraints as they stood when it ran, in which the phase and reset inputs had
come down from 60% to 20% of the period at the top, so its setup figure is not the flow's. The
sign-off of ``port_route_3`` passed slack, clocks, parasitics, power, static drop (0.06% a rail, at
240 feed points a rail), routing, antennas and LVS. It failed on::

   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  exceptions   reasons: 2 of 10 exceptions have no reason ...: set_case_analysis at constraints/fec_port.func.sdc:19, ...
   FAIL  structure    latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_1_1

The last two are matters of the constraints and the sign-off configuration, not of the layout.
