The project's own checks on the final layouts
=============================================

These are the checks that the sign-off command does not make, run at commit b1f812b on the routed
partition (``port_route_5``) and the routed top (``final_5``).

Four-state reset check
----------------------

``make x-check`` runs each level in the simulator from an unknown state, through reset, and samples
the control outputs at every clock edge after reset has acted::

   xcheck: fec_port, 433 samples of 10 outputs from cycle 8, reset released in cycle 40
   XCHECK PASS
   xcheck: fec_top, 417 samples of 14 outputs from cycle 24, reset released in cycle 40
   XCHECK PASS

An earlier run at the top failed on ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser``, whose
register had no reset; commit ccb03e0 mended it.

Scan shift
----------

``make scan-shift`` traced every chain in the routed netlists (``6_final.v`` of each level) and
shifted a pattern through it in shift mode::

   scan shift: fec_port, 4 chains, 1195 cycles
   chain  flops  inverts  arrives  result
       0   1130       no     1130  pass
       1   1131       no     1131  pass
       2   1131       no     1131  pass
       3   1131       no     1131  pass
   4523 of 4523 scan flops in chains
   scan shift: fec_top, 20 chains, 2082 cycles
   chains 0 to 15 through the partitions, 1130 or 1131 flops each, all pass
      16   2017       no     2017  pass
      17   2017       no     2017  pass
      18   2017       no     2017  pass
      19   2018       no     2018  pass
   26161 of 26161 scan flops in chains

Clock trees and flat timing
---------------------------

The clock reports are in ``runs/port_route_5.rst`` (partition) and ``runs/top_final_1.rst``
(flat, both levels), and flat timing in ``runs/flat_timing.rst``. The bad inputs of every check
(``make check-cases``) fail as expected in CI.
