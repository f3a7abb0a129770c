Runs
====

Each run that decided something has a record of its own in this folder. Slack
is read at the slow corner and hold at the fast one, both with the SDC's
derates and uncertainty, and on extracted wires once the layout is routed.
Synthesis figures are under ideal clocks, and its area counts standard cells
alone.

====================== ============= ========= ======== ========== ========== ====== ============
Run                    Stage reached WNS ps    TNS ps   Hold ps    Overflow   DRC    Area um2
====================== ============= ========= ======== ========== ========== ====== ============
synth_first            synthesis     -187.4    n/a      n/a        n/a        n/a    11,775
synth_ideal_clocks     synthesis     -30       n/a      n/a        n/a        n/a    11,763
place_scan_vt          placement     -2.2      -2.2     n/a        2 tracks   n/a    39,425
cts_sram_lead          global route  +6.8      0        +10.0      1 track    n/a    40,411
fanout_clock_inverters global route  +7.6      0        +10.0      2 tracks   n/a    40,364
route_first            final         +8.8      0        +7.8       4 tracks   0      40,414
signoff_first          sign-off      -7.4      -11.4    +9.1       n/a        0      40,350
signoff_second         sign-off      pass      0        pass       n/a        0      40,232
signoff_third          sign-off      +15.7     0        +8.8       n/a        0      40,198
scan_port_delays       sign-off      +16.2     0        +9.9       n/a        0      40,136
scan_order_hold        sign-off      +11.5     0        +2.0       4 tracks   0      39,733
port_margins           sign-off      +11.5     0        +2.0       4 tracks   0      39,733
equivalence_ci         equivalence   n/a       n/a      n/a        n/a        n/a    n/a
power_breakdown        sign-off      n/a       n/a      n/a        n/a        n/a    n/a
mutants_second         bench         n/a       n/a      n/a        n/a        n/a    n/a
signoff_closing        sign-off      +11.5     0        +2.0       4 tracks   0      39,733
release_1_0            sign-off      +11.5     0        +2.0       4 tracks   0      39,733
views_extraction       views         n/a       n/a      n/a        n/a        n/a    n/a
two_copies_flat        views         +11.5     0        +2.0       n/a        n/a    n/a
release_1_1            sign-off      +11.5     0        +2.0       4 tracks   0      39,733
sram_clock_gates       sign-off      +14.7     0        +0.9       11 tracks  0      39,687
power_recovery         sign-off      n/a       n/a      n/a        n/a        n/a    n/a
signoff_closing_1_2    sign-off      +14.7     0        +0.9       11 tracks  0      39,687
release_1_2            sign-off      +14.7     0        +0.9       11 tracks  0      39,687
eco1_reset_order       bench         n/a       n/a      n/a        n/a        n/a    n/a
eco1_random_start      bench         n/a       n/a      n/a        n/a        n/a    n/a
eco1_mutants           bench         n/a       n/a      n/a        n/a        n/a    n/a
eco1_handshake         bench         n/a       n/a      n/a        n/a        n/a    n/a
eco1_fetch_reset       bench         n/a       n/a      n/a        n/a        n/a    n/a
eco1_stage             sign-off      +14.7     0        +0.9       n/a        0      39,687
signoff_closing_1_3    sign-off      +14.7     0        +0.9       n/a        0      39,687
release_1_3            sign-off      +14.7     0        +0.9       n/a        0      39,687
eco2_handshake         bench         n/a       n/a      n/a        n/a        n/a    n/a
eco2_benches           bench         n/a       n/a      n/a        n/a        n/a    n/a
eco2_mutants           sign-off      n/a       n/a      n/a        n/a        n/a    n/a
eco2_stage             sign-off      +14.7     0        +0.9       n/a        0      39,687
release_1_4            sign-off      +14.7     0        +0.9       n/a        0      39,687
rtl_folded             equivalence   n/a       n/a      n/a        n/a        n/a    n/a
hold_fast_corner       sign-off      +17.5     0        +6.5       n/a        0      39,825
spare_cells            sign-off      +12.4     0        +3.8       6 tracks   0      39,802
release_2_0            sign-off      +12.4     0        +3.8       6 tracks   0      39,802
eco3_benches           bench         n/a       n/a      n/a        n/a        n/a    n/a
eco3_stage             sign-off      +12.4     0        +3.8       n/a        0      39,802
release_2_1            sign-off      +12.4     0        +3.8       n/a        0      39,802
eco3_derived           sign-off      +12.4     0        +3.8       n/a        0      n/a
eco3_folded            equivalence   n/a       n/a      n/a        n/a        n/a    n/a
extraction_correlation extraction    -42.9     n/a      +7.2       n/a        n/a    n/a
slvt_share             Vt census     n/a       n/a      n/a        n/a        n/a    n/a
speed_grade_start      sign-off      -42.6     -17,010  +3.8       n/a        0      39,802
speed_grade_attempts   sign-off      +16.4     0        +5.8       n/a        n/a    n/a
release_3_0            sign-off      +16.4     0        +5.8       n/a        0      39,830
release_3_1            sign-off      +12.7     0        +7.3       n/a        0      39,820
releases               n/a           n/a       n/a      n/a        n/a        n/a    n/a
ci_scan_supply         final         n/a       n/a      n/a        n/a        n/a    n/a
====================== ============= ========= ======== ========== ========== ====== ============
