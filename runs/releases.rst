Releases
========

Each release is one commit. From a clean checkout of it, with an empty or
linked ``build/``, ``make signoff`` rebuilds and signs off that release's
layout and ``make views`` writes its hand-off views. The record of each
release gives what was run and what it gave.

======= ========= ================================================================ =======================
release commit    content                                                          record
======= ========= ================================================================ =======================
1.0     e92f25b   first signed-off layout                                          *Release 1.0*
1.1     95ac7aa   layout of 1.0, views on sign-off's extraction                    *Release 1.1*
1.2     6319472   SRAM clock gates for power, new layout                           *Release 1.2*
1.3     9c96a52   ECO 1 on 1.2's routed layout (ring-reset mask on the shadow       *Release 1.3*
                  valid flag), as a patch to a copy of the RTL
1.4     61dc3fd   ECO 2 on 1.3's routed layout (handshake after a short core        *Release 1.4*
                  reset, test-mode mask), as a second patch
2.0     61087e6   both ECOs written into ``rtl/``, new layout of the same           *Release 2.0*
                  outline, pins and macros, spare cells, chains ordered by clock
                  gate, 8 ps hold margin
2.1     b4aa2b5   ECO 3 on 2.0's routed layout, metal-only from five spare cells    *Release 2.1*
                  (fresh-acknowledge flag), as a patch to a copy of ``rtl/``
3.0     9fb5fb8   ECO 3 written into ``rtl/``, new layout of the same slot built     *Release 3.0*
                  for 1.6 GHz (625 ps) and signed off at 1.47 GHz (680 ps) too,
                  every flop LVT
3.1     072318e   ``hb_ready`` decided on the beat taken, new layout of the same   *Release 3.1*
                  slot at both grades, routed repair to 7 ps of setup
======= ========= ================================================================ =======================

Releases 1.3 and 1.4 build the base layout of release 1.2 first and then
their ECO stages. At release 1.3 ``make signoff`` runs two sign-off
configurations (``cfp``, ``cfp_eco1``), and at 1.4 three (with
``cfp_eco2``). Release 2.0 has one design and one configuration. Release
2.1 keeps ``rtl/`` as release 2.0's, builds release 2.0's layout and then
ECO 3's metal-only stage on it, and signs off both (``cfp`` and
``cfp_eco3``).

To rebuild release 2.1, check out ``b4aa2b5`` into a clean folder with an
empty or linked ``build/`` and run ``make signoff``: it builds release 2.0's
layout, checks its DEF against ``eco/release_2_0_def.sha256``, runs ECO 3's
stage and signs off both configurations. ``make eco3-views`` then writes the
ECO layout's hand-off views. The later commits no longer hold ECO 3's stage,
because ECO 3 is part of ``rtl/`` from release 3.0 on (*ECO 3 written into
the RTL*).

Releases 3.0 and 3.1 each have one layout and two sign-off configurations
on it, ``cfp_1600`` at 625 ps and ``cfp`` at 680 ps, both run by ``make
signoff``. Their ``rtl/`` carries ECO 3, so the ECO 3 stage of release 2.1
is gone. The metal-only stage (``make eco``, *cfp specification*, section
Metal-only ECOs) takes the hash of the released DEF that a change goes on.
It is not part of ``make signoff`` or CI, and in its present form it has not
run on a released layout; its ECO 3 form ran at ``b4aa2b5``.
