First synthesis at 680 ps
=========================

The first full synthesis of cfp was run on the RTL of commit ``fbef284``,
with ``LANES = 6``, the functional constraints and the slow corner (SS,
0.63 V, 100 C). It ran from an export of that commit, with the synthesis
script of ``make synth`` on 8 threads, in under half a minute. Every line of
``constraints/cfp_func.sdc`` was applied.

Size
----

The netlist holds 76,070 cells, of which 18 are SRAMs and 19,527 are flops.
The standard cells take 11,775 um2 and the SRAMs a further 24,767 um2. SLVT
cells are 20.1% of the standard cells, and every flop is LVT.

=================== ======== ======= ========== =======
Unit                Cells    Flops   Area um2   SRAMs
=================== ======== ======= ========== =======
g_lane[l].u_lane    9,555    2,471   1,491.8    3
(six lanes)         57,330   14,826  8,950.8    18
u_norm              8,868    1,544   1,208.0
u_persist           3,500    1,354   654.0
u_iq_in             1,873    608     298.8
u_sigma             1,104    155     142.4
u_contrast          913      162     124.8
u_drain             793      276     134.6
u_cfg_core          655      288     118.4
u_cfg_ring          458      202     81.0
u_bank_ctrl         45       21      8.4
top level           513      91      54.0
Total               76,052   19,527  11,775.2   18
=================== ======== ======= ========== =======

The top level holds the pad registers p32 to p35, the output gating, the
back-end clock gate and both reset synchronizers. Against the planned 85,000
cells the netlist is 11% smaller, before scan, clock tree and repair buffers.

Timing
------

The clock is missed by 160 ps by the layout estimate of synthesis, and by
187 ps at the worst endpoint under ideal clocks. The estimate counts the
buffers that layout will put on high-fanout nets. The ideal-clock figures below
do not, so they read worse than the layout will on such nets (for example the
normalizer shift select ``p07_shift``, which drives 140 pins).

The worst path is an RTL problem in ``cfp_persist``. ``hb_valid`` arrives
340 ps into the cycle and passes through ``push``, ``push_drop`` (a compare of
``owed`` with zero), the 12-bit sum ``hist_avail + push - claim`` and the
compare with 32 before it reaches ``hist_ok``, ``owed``, ``hist_avail`` and
``hb_ready``. That is about 470 ps of logic in a 320 ps window. Registering
``hb_valid`` and ``hb_data`` at the port, as the IQ side does with its skid
buffer, removes it. With the history inputs' delay set to 0 in a trial, the
estimate missed by only 86 ps and the worst remaining register path was
``u_cfg_core.be_active`` into ``u_persist.p29_hist_base`` at -5 ps.

The remaining worst figure of the estimate is the path from the core reset
synchronizer through the output gating to ``out_valid``, ``iq_ready`` and
``hb_ready``. Synthesis counts the launching register's clock tree against
the port budget, while the constraints count port budgets from the mean clock
arrival once the tree is built, so this path is expected to close in layout.

Worst endpoint per stage group, under ideal clocks and before repair:

============== ====== ========== ==================================================
Unit           Stage  Slack ps   Path
============== ====== ========== ==================================================
u_persist      (in)   -187.4     hb_valid to hist_ok
u_norm         p06    -155.5     p05_pix to p06_s0 (window sums)
u_norm         p17    -101.3     p16_rc to p17_prod
u_persist      p29    -92.9      u_cfg_core.be_active to p29_hist_base
u_norm         p11    -84.7      p10_recip_frac to p11_recip_prod
u_norm         p15    -84.7      p14_sqrt_slope to p15_sqrt_prod
u_norm         p16    -84.1      p15_half to p16_mag
u_persist      p30    -81.3      u_cfg_core.be_active to p30_low
u_contrast     p21    -72.7      p20_slope to p21_product
u_sigma        p27    -70.6      p26_sum to p27_f
u_norm         p10    -70.1      p09_bm to p10_b_sq
u_norm         p09    -70.0      p08_c to p09_bm
u_norm         p13    -68.5      p12_half to p13_frac
u_norm         p08    -68.3      p07_shift to p08_c
u_persist      p28    -67.1      u_cfg_core.be_active to p28_new_part
g_lane[l]      (mul)  -54.0      rd_word to mul_ii
u_contrast     p20    -53.1      p19_d to p20_base
u_sigma        p26    -51.2      p25_c to p26_quarter
u_sigma        p25    -41.0      u_cfg_core.be_active to p25_count
u_contrast     p19    -40.8      u_norm.p18_zero to p19_knee_low
u_persist      p31    -36.8      p30_low to p31_disp
u_norm         p12    -33.1      p11_recip_prod to p12_rc
u_norm         p07    -28.3      p06_sr to p07_a
u_norm         p18    -6.1       p17_prod to p18_d
============== ====== ========== ==================================================

In all, 917 endpoints fail under ideal clocks, 462 of them in the lanes'
product registers. No stage of p01 to p05, p14 or p22 to p24 appears.

The netlist was proved equal to its RTL in two minutes on one thread, with
``scan_en`` and ``test_mode`` held at 0. Registers were matched freely rather
than one to one.

Unchecked
---------

- Glitches on clocks and resets were not looked for in the equivalence proof,
  because the design has two clocks.
- The layout was taken only to the floorplan, to check the build rules.
- Hold is not judged by synthesis.
