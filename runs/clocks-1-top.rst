Clock pin skew, scan enable and output budgets of the top
=========================================================

Every run read the routed top of signoff-10 (commit 4decde1, release 1.0) with the tile's
Liberty views. A later rebuild of release 1.0 gave the same DEF, netlist, extraction and tile views,
byte for byte, and the two own checks below gave the same lines on it.

Scan enable
-----------

The shift constraints of 1.0 held ``scan_en`` at 1, so no check timed a change of it, and the
tester had to stop the clocks around one. The ECO's shift constraints drop that case analysis
and time ``scan_en`` as an input on ``core_clk`` with the shift mode's port budget of 5,000 ps.
``scripts/scan_enable_timing.tcl`` then reported::

  scan enables: 22743 scan flops, 385 clock gates, 8 tiles
  shift    slow setup   +4182.23 ps  u_tile7 -> scan_out[31]
  shift    fast hold      +17.99 ps  u_hdr_in.address[17]$_DFF_P_ -> u_hdr_in.data[98]$_DFF_P_
  unconstrained endpoints: 0
  PASS scan_en slow setup flops   +2728.92 ps  delay 2109.70 ps  to u_merge.g_tile[3].u_buffer.count[5]$_DFF_P_
  PASS scan_en fast hold  flops     +17.57 ps  delay  109.12 ps  to u_merge.g_tile[2].u_buffer.g_class[1].g_entry[1].value[154]$_DFF_P_

With the constraints of 1.0 the same script gave the same four shift-path slacks and then
stopped, as it must, on ``no max path from scan_en to the 22743 pins``. The sign-off command's
timing group, run alone with a scratch configuration that differs from ``signoff/rtr_top.toml``
only in the shift constraints, passed all eight checks::

  PASS  slack        36 of 36 items passed, 1019 s
  PASS  exceptions   3 of 3 items passed, 2651 s
  PASS  constrained  19 of 19 items passed, 2653 s
  PASS  clocks       16 of 16 items passed, 2654 s
  PASS  sdc          21 of 21 items passed, 2655 s
  SIGNOFF PARTIAL rtr_top_shift (not signed off): 8 passed

It timed all 47,350 shift-mode endpoints of signoff-10 and 23,136 enables besides.

=====================================  ===============  ===============
Figure                                 signoff-10-top   this run
=====================================  ===============  ===============
Timed endpoints                        95,206           118,342
Exceptions                             2                1
Shift setup, SS (sign-off)             +3,924.8 ps      +2,767.9 ps
Shift hold, FF (sign-off)              +17.9 ps         +17.9 ps
``scan_en`` setup, SS / FF             not timed        +2,767.9 / +3,890.4 ps
``scan_en`` hold, SS / FF              not timed        +91.8 / +28.0 ps
Port skew (sign-off)                   33.0 ps          47.2 ps
=====================================  ===============  ===============

The hand-off constraints of the shift mode were written from the ECO's constraints by the
project's hand-off script and passed its check at SS and FF, with ``scan_en`` given
502.7 ps (min) and 5,582.2 ps (max) at SS::

  rtr_top shift: slow    setup worst slack  2704.635 ps against  2704.635 ps with the project's constraints, without reconvergence removal  2704.635 ps against  2704.635 ps
  PASS rtr_top shift slow hand-off constraints stand alone and time as the project's own
  PASS rtr_top shift fast hand-off constraints stand alone and time as the project's own

The worst setup of the shift mode is now ``scan_en`` into ``u_merge.g_tile[3].u_buffer.count[5]``.
The port skew rose because the registers on ``scan_en``'s paths are now port registers, and it
is judged against the shift period.

Clock pin skew
--------------

``scripts/clock_pin_skew.tcl`` timed the worst path each way between the clocks at SS and FF,
with the hand-off's extraction::

  slow setup from ctl_clk    +63.80 ps  u_regs.g_bar[11].g_lane[0].u_base_low.value[5]$_DFF_P_ -> u_classify.vf_index_a[55]$_DFF_P_
  fast hold  from ctl_clk    +38.40 ps  u_regs.g_bar[23].u_size.value[0]$_DFF_P_ -> u_classify.vf_index_a[121]$_DFF_P_
  fast hold  from core_clk   +63.81 ps  u_counters.counters[121]$_DFF_P_ -> u_regs.axil_rdata[25]$_DFF_P_
  PASS ctl_clk may lag  core_clk at the pins by  63.80 ps
  PASS ctl_clk may lead core_clk at the pins by  38.40 ps
  PASS ctl_clk shifted by +63.80 ps: worst crossing slack +0.00 ps
  PASS ctl_clk shifted by -38.40 ps: worst crossing slack +0.00 ps

With the sign-off command's extraction the limits were 63.07 ps of lag and 33.72 ps of lead,
and the setup from ``ctl_clk`` at SS was +73.80 ps (+74.7 ps in signoff-10). The integration
notes give the smaller of each, 63 and 33 ps. With ``ctl_clk`` delayed by 100 ps in a copy of
the functional constraints the script failed, with a lag limit of -36.20 ps.

Output setup of the view
------------------------

The output path of ``hdr_out_data[57]`` at SS was timed once for each change between the
sign-off command's figure (+158.4 ps) and ``make handoff-read``'s (+79.2 ps), with the flow's
static timer and with OpenROAD, the sign-off command's timer. The table of steps stands in the
integration notes under "Reading the views". The Liberty view's clock-to-output arc was within
0.2 ps of the routed netlist. The largest step (-49.7 ps) comes from the timers: OpenROAD
counted the maximum output delay from the late arrival at the reference register (591.5 ps) with
no reconvergence credit, and the flow's timer from the early one (509.9 ps) with 31.8 ps of
credit. The port delay as a number lost 37.6 ps of credit. The view was not changed.

Not run or not judged
---------------------

The first run of the scan enable script stopped on a report line that it did not read (the
transition mark before the input delay), and was run again once mended. TT was not timed by the
own scripts, and the typical hand-off constraints of the shift mode were not written. The output hold at FF was not traced step by step, only the output hold at SS of
``hdr_out_data[57]``, where the two timers differ by 50.1 ps. The ECO's own layout did not exist
yet, so every figure here is of the 1.0 layout and must be measured again on the ECO's.
