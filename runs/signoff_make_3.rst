make signoff at commit 63c9c9d
==============================

``make signoff`` ran on a clean clone of commit 63c9c9d from 07:02 to 08:57 UTC, to test whether stopping the
routed balance's leaf walk at shared nets, as before 3140e1a, clears the clock slew miss of
``signoff_make_2.rst``. It did not, and it made clk_half's skew worse, so commit d443769 takes
63c9c9d back. The partition's views equal those of the run at 3140e1a byte for byte.

::

    synthesis                    pass
    fec_port-layout              pass
    fec_top-layout               pass
    power-sources                pass
    signoff-fec_port             pass
    FAIL  clocks       11 of 13 items passed, 670 s
        fail slew/func/typ_1p20V_25C: 205.77 ps (at most 150), g_buffer[2].u_buffer.memory_write_data[111]$_DFF_P_/CLK; 4 of 8070 pins over

The same four register clock pins miss, behind the same leaf, now alone strengthened to
sg13g2_buf_16 and moved to y = 1738.8 um, 170 um from its registers. The flat clock report, run by
hand on this run's sign-off parasitics while the sign-off went on::

    clock        sinks   earliest     latest   limit    skew   limit  result
    clk_sym      13607      3.476      3.818    5.10   0.342    0.60  pass
    clk_half     11392      3.460      4.690    5.10   1.230    0.60  FAIL
    clk_qtr       1184      3.602      3.761    5.10   0.159    0.60  pass
    pin latency against the stated 2.2 ns           2.356     +0.156    0.30  pass

host_clk's chain took a second pass here (2.204 ns against an aim of 2.254 ns after the first) and
landed at 2.443 ns by the balance's log, further off than the first; the second pass's correction
does not converge and is listed as a weakness.

The rest of the run: the top's sign-off failed on clocks alone (28 passed; setup +0.094 ns, hold
+0.005 ns, drop 0.317%, DRC and LVS clean). The project's own checks passed but for the clock
report, which also failed clk_half's skew at the fast corner (0.692 ns): scan shift, four-state reset check, crossing report, floorplan measure and fixed latency
passed, and flat timing gave func setup +0.133 ns and hold +0.173 ns at the slow corner, hold
+0.063 ns at the fast corner, and the same holds in shift mode.
