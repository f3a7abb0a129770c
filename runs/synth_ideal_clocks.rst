Synthesis under ideal clocks
============================

The constraints give every port budget from the mean clock arrival of the
registers (``at_mean_arrival``), so once the tree is built a port path neither
gains nor loses the tree's delay. Synthesis, by default, adds its own estimate
of that tree to the registers' clocks while the ports stay on the bare clock.
It therefore gave each input path about 210 ps it will not have in the layout,
and charged about 170 ps to each output path. The first synthesis showed the
second effect as its worst path, from the core reset synchronizer through the
output gating to ``hb_ready``, which the layout will not see.

We now set a zero clock latency in the synthesis script only, so that
synthesis times ideal clocks exactly as the constraints mean them before the
tree. At the same time the effort was raised to high, which the synthesis
rating put 1.5% ahead. Together the two changes gave 2% fewer cells, and a
run now takes about 40 seconds on 8 threads.

Both runs below are on the RTL of commit ``6d97ab9``, in which the history
port is registered ahead of the FIFO.

========================== ================= ==================
Figure                     Before            After
========================== ================= ==================
Cells (with 18 SRAMs)      76,713            75,238
Flops                      19,762            19,762
Standard-cell area um2     11,887            11,763
SLVT share                 19.9%             19.4%
Estimated miss at 680 ps   72 ps             30 ps
Worst path of the estimate reset to hb_ready p16_rc to p17_prod
Failing endpoints, ideal   816               862
========================== ================= ==================

The remaining miss is a real register path in ``cfp_norm``, the product of
the magnitude and the reciprocal from p16 into ``p17_prod``, and is within the
few percent by which layouts differ from the estimate. The count of failing
endpoints takes wires by fan-out and leaves high-fanout nets unbuffered, so it
reads worse than the layout will.

A netlist of the earlier settings, from the working tree of the same hour, was
placed once to check the build rules. After repair at the placement stage,
under ideal clocks, its worst slack was -10 ps.

The new netlist was proved equal to its RTL, with ``scan_en`` and
``test_mode`` held at 0. Glitches on clocks and resets were not looked for.
