Routed extraction against sign-off's
====================================

The cfp flow repairs hold on the routed layout and writes its final report
from the layout tool's own extraction, with the platform's extraction rules
(``rcx_patterns.rules``). Sign-off extracts the DEF of the same layout with
its own extractor, the same rules and the platform's via resistances. We
compared the two on the routed layout of release 2.1 at the 1.6 GHz grade
(clk_core at 625 ps) and looked for a setting of the flow's extraction that
brings the flow's slacks onto sign-off's.

Method
------

Both extractions were compared net by net with
``scripts/compare_extraction.py`` (91,452 nets). The layout was then timed in
the layout tool at SS and FF with the libraries of sign-off's timing
sessions, ``constraints/cfp_func.sdc`` (``scan_en`` and ``test_mode`` at 0,
propagated clocks, on-chip variation) and either parasitics. The worst 100
setup endpoints at SS and the worst 100 hold endpoints at FF, as sign-off's
extraction ranks them, were compared endpoint by endpoint, the difference
being the flow's slack minus sign-off's. The same slacks were also compared
with sign-off's own ``sta.tsv``, so that the difference between the two
timers on one set of parasitics is known apart from the extraction.

.. code-block:: sh

   python3 scripts/compare_extraction.py build/start21/flow/6_final.spef \
       build/signoff/start_1600/parasitics/SS.spef
   python3 scripts/compare_extraction.py build/xcorr/spef/<setting>.spef \
       build/signoff/start_1600/parasitics/SS.spef

Each extraction of the layout takes 6 to 11 s, and each timing session 9 to
17 s. The layout tool's sessions, their settings and messages are kept in
``tools/logs/extraction_correlation.txt``. The comparison fails on a bad
input, as seen once on a SPEF cut short and once on a missing file:

.. code-block:: text

   compare extraction: FAIL, bad_truncated.spef: ends inside net _0708_, the file is cut short
   compare extraction: FAIL, 0 nets only in the first file, 90744 only in the second (first of them _0709_)
   compare extraction: FAIL, [Errno 2] No such file or directory: 'missing.spef'

Cause
-----

The flow's extraction holds 119.50 pF against sign-off's 109.42 pF. It
grounds 84.0 pF where sign-off grounds 56.9 pF, and couples 35.5 pF where
sign-off couples 52.5 pF. Resistance agrees within 2% on the median net.

.. code-block:: text

   total capacitance: 119.50 pF against 109.42 pF (+9.2%)
   quantity        median      90th     worst     least
   capacitance     +14.1%    +32.0%   +131.5%    -18.6%
   resistance       -2.0%     -1.1%    -17.6%    -17.6%

The excess lies on the short signal nets of the datapath. Several long
trunks of the clock tree and long port and scan wires carry less than
sign-off's (``clknet_1_0__f_clk_core`` 13.08 against 13.75 fF, ``scan_out[6]``
20.12 against 21.26 fF). At SS every one of the
worst 100 setup paths, all from register to register, is slower in the flow
(median 3.55 ps). The lane multipliers differ most
(``g_lane[5].u_lane.mul_q2[3][13]``, 6.89 ps). At FF the median hold path
agrees within 0.32 ps, but the flow reads up to 6.41 ps more hold slack than
sign-off. The largest differences are the scan hop from lane 2 into lane 0
(``g_lane[0].u_lane.p01_word[49]``, 10.21 ps in the flow against 3.80 ps), the
SRAM write data of lane 1 (up to 4.56 ps) and IQ inputs (up to 2.83 ps). On
these paths the launch and capture clocks run down different branches of the
tree, and the capture side of the scan hop arrives 4.45 ps earlier in the
flow, on trunk nets that the flow's extraction reads lighter.

The two timers agree closely on one set of parasitics. With sign-off's SPEF
read into the layout tool, hold agrees within 0.53 ps on all 100 paths and
setup within 0.14 ps on the median path. Nine lane datapath paths
(``g_lane[5].u_lane.sum_im[23]`` and others) are 3.6 to 5.0 ps slower in
the layout tool's timer.

Settings tried
--------------

The layout tool's extraction has a context depth (metal layers around a wire
that count for its capacitance, where 5 reads as the default), a coupling
reach (in tracks, where 10 reads as the default), a coupling threshold, exact pricing, a
resistance limit, resistance from the LEF, widenings, an option that grounds
the obstructions over blocks, and the engines of earlier commits. The
threshold, exact pricing, the resistance limit and the commits 164eeb49,
79f63564 and f48ff27f change nothing that the timer sees or repeat another
setting. Resistance from the LEF moves only resistance, away from sign-off's
(median net +6.4%). Grounded block obstructions add 1 pF and widen the hold
difference to 6.95 ps. Widenings were not tried, since the rules give no
basis for any value.

.. list-table:: The flow's extraction against sign-off's, release 2.1 layout, same timer
   :header-rows: 1

   * - setting
     - total C
     - median net C
     - 90th percentile C
     - setup at SS, median, worst, within 2 ps
     - hold at FF, median, worst, within 2 ps
     - worst setup, worst hold
   * - default (the flow today)
     - +9.2%
     - +14.1%
     - +32.0%
     - -3.55, -6.89 ps, 1 of 100
     - +0.32, +6.41 ps, 89 of 100
     - -45.41, 8.18 ps
   * - context depth 1
     - +1.5%
     - +5.2%
     - +16.7%
     - -1.24, -3.01 ps, 87
     - +0.13, +5.91 ps, 94
     - -43.23, 7.67 ps
   * - context depth 0
     - -11.1%
     - -10.1%
     - -0.6%
     - +2.32, +7.23 ps, 39
     - -0.04, +2.71 ps, 98
     - -40.95, 5.38 ps
   * - coupling reach 1
     - +1.9%
     - +6.1%
     - +24.9%
     - -1.43, -5.03 ps, 74
     - +0.21, +4.86 ps, 95
     - -43.67, 7.75 ps
   * - coupling reach 2, context depth 1
     - -0.6%
     - +2.9%
     - +14.6%
     - -0.59, -2.62 ps, 94
     - +0.11, +7.00 ps, 94
     - -42.40, 7.28 ps
   * - engine of commit e6c046fa
     - +6.6%
     - +8.4%
     - +18.0%
     - -2.71, -5.24 ps, 15
     - +0.13, +6.11 ps, 93
     - -45.18, 7.81 ps
   * - engine of commit e6c046fa, context depth 1 (recommended)
     - -0.8%
     - +0.4%
     - +5.8%
     - -0.56, -1.78 ps, 100
     - +0.02, +5.47 ps, 94
     - -42.90, 7.17 ps
   * - as above, coupling reach 3
     - -1.6%
     - -0.8%
     - +5.1%
     - -0.29, -1.61 ps, 100
     - +0.00, +5.39 ps, 94
     - -42.69, 7.19 ps
   * - sign-off's method on the flow's DEF (the same file as sign-off's)
     - 0
     - 0
     - 0
     - 0
     - 0
     - -42.57, 3.80 ps

Sign-off's own timer reads -42.62 ps of worst setup at SS and 3.77 ps of
worst hold at FF. Against its ``sta.tsv``, so with both the extraction and the
timer in the difference, the figures are these:

.. table:: The flow against sign-off's own figures

   =============================== ============================ ============================
   parasitics in the flow          setup at SS, median, worst,  hold at FF, median, worst,
                                   (within 2 ps)                (within 2 ps)
   =============================== ============================ ============================
   default extraction              -3.91, -10.96 ps (1 of 100)  +0.31, +6.44 ps (88 of 100)
   recommended extraction          -0.79, -5.64 ps (91 of 100)  +0.02, +5.50 ps (95 of 100)
   sign-off's SPEF                 -0.14, -5.00 ps (91 of 100)  +0.00, -0.53 ps (100 of 100)
   =============================== ============================ ============================

Result
------

The engine of commit e6c046fa with a context depth of one layer brings the
flow's capacitance within 0.4% of sign-off's on the median net and every one
of the worst 100 setup paths within 1.78 ps. The same setting in the
selective pricing that the routed repair adds gives the same slacks. Hold
agrees in the median (0.02 ps) and on 94 of the worst 100 paths, but no
setting of the layout tool's extraction closes the tail. The scan hop from
lane 2 into lane 0 stays 5.47 ps optimistic and lane 1's SRAM write data
3.13 ps, because the setting that lightens the datapath nets lightens the
clock trunks further (``clknet_1_0__f_clk_core`` -15.8%, from -4.9%). The
aim of 2 ps on hold is therefore not met by an extraction setting.

The hold margin of 8 ps stays. Measured endpoint by endpoint, it carries a
gap of up to 6.41 ps with the default extraction and 5.47 ps with the recommended setting, so a
path repaired to the margin would keep at least 2.5 ps of hold slack at
sign-off.

The smallest change that meets the hold aim is sign-off's method run on the
flow's own routed layout. The flow writes the DEF (2.5 s), sign-off's
extractor reads it (9.7 s) and extracts it with the platform's via
resistances (63 s on four threads), and the flow reads the SPEF back (1.5 s).
On this layout the result equals sign-off's SPEF byte for byte apart from its
date, and the flow's hold slacks then agree with sign-off's within 0.53 ps.
It costs about 1.5 minutes a pass. It would serve the check of the hold
margin after the routed repair and the final report, while the repair's own
rounds keep the recommended setting of the layout tool's extraction.

Not checked
-----------

* A flow run with the recommended setting. Only the finished release 2.1
  layout was extracted and timed.
* Whether the engine setting is kept in the database for the final report's
  stage, which extracts without the hook's options, and how the older engine
  changes the estimates that the routed repair makes for new wires.
* Setup at FF, hold at SS, the TT corner and the shift mode.
* The nine datapath paths on which the two timers differ by 3.6 to 5.0 ps
  on identical parasitics were not traced.
* Whether the layout tool's timer reads sign-off's switch for gated-clock
  checks. Recovery checks are present in its results.
