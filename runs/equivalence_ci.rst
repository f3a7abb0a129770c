Equivalence of the routed netlist in two steps
==============================================

The CI step ``make ci-equiv`` proves the routed netlist of cfp equal to the
RTL. Until now the proof ran from the RTL straight to the routed netlist,
starting from the named reset (core_rst_n and ring_rst_n held low) with the
registers of the two sides matched freely. On the layout of commit ``8adc9db`` (built as cfp4) it gave
no answer in 25 minutes, and the step passed only because signoff/pending
listed it.

Cause
-----

We ran the same job again on 4 threads. After 1,433 s the checker stopped with
no answer, because its search for a relation between the registers had used
up its share of the 1,800 s budget. It reported 330 registers without a partner,
256 of them routed registers for which it had found none at all. The ones it
names are copies made by the layout's register cloning, beginning with
``g_lane[0].u_lane.vld_drain_bank[0]$_SDFF_PP0__clone1`` to ``__clone4``. The
routed netlist holds 360 such copies:

====================== ========== ======
Register               Module     Copies
====================== ========== ======
``vld_rd_seam[*]``     cfp_lane   192
``vld_rd_bank[*]``     cfp_lane   90
``vld_drain_bank[*]``  cfp_lane   60
``vld_lane[*]``        cfp_drain  18
====================== ========== ======

Nothing in the report pointed at the normalizer's products, the scan
multiplexers or the length of the reset. The checker's own lines are kept in
tools/logs/equivalence_ci.txt.

Change
------

The proof is now a chain of two, joined at the synthesized netlist that the
flow was given:

- The synthesized netlist against the RTL. This is the proof that ``make
  equiv`` already runs after synthesis, guided by the inner stages of
  synthesis.
- The routed netlist against the synthesized one, from the same named reset
  and with the registers matched freely. Nearly every register keeps its name
  through the layout, so the checker pairs them and then finds each copy
  beside its original.

The step first compares the flow's copy of the netlist with the proved one,
byte for byte, because the two proofs chain only if the layout was made from
that netlist. scan_out is taken off both netlists as before, and scan_en and
test_mode are held at 0. The step passes on the checker's success alone, so
the escape through signoff/pending was taken out of the CI rule.

We also tried the second proof without a reset, with the registers left to
settle over a few clock ticks. It stayed undecided both with the search kept
to registers that moved (no partner for the copies) and with the full search,
which found 24 clock pins of lane 5 registers (``vld_in``, ``vld_mul``,
``vld_rd``, ``vld_req`` and others) that differ when nothing is reset.

Results
-------

All times are on 4 threads, while other jobs loaded the machine to between 6
and 9 of its 15 cores. CI runs both proofs on 8 threads.

=================================================== ========= ===========
Proof                                               Wall time Verdict
=================================================== ========= ===========
RTL against routed netlist, from reset (before)     1,433 s   undecided
RTL against synthesized netlist                     78 s      equivalent
Synthesized against routed netlist, from reset      164 s     equivalent
Synthesized against routed, no reset, moved only    27 s      undecided
Synthesized against routed, no reset                168 s     undecided
``make ci-equiv``, both proofs of the chain         260 s     pass
=================================================== ========= ===========

The step was then run with one fault at a time in the flow's results, and it
failed every time with make's exit code 2:

================================================================ ========= ============================
Fault                                                            Wall time Result
================================================================ ========= ============================
``u_drain._1064_`` (feeds ``u_drain.claim``), AND2 made OR2      29 s      not equivalent, SRAM enable
D nets of ``u_drain.claim`` and ``u_drain.p00_lane[0]`` swapped  632 s     not equivalent, out_data[12]
A line added to the flow's copy of the netlist                   1 s       stopped by the comparison
================================================================ ========= ============================

Unchecked
---------

- The first proof lets the RTL's one unknown value (the read of ``in_use``
  past its end in the bank control) take any value, as the proof after
  synthesis always did. The direct proof had held it free.
- What happens during the reset ticks is not compared, so a netlist that
  needs a longer reset could pass.
- Glitches on clocks and resets and the crossings between the two clocks are
  not looked for, and scan mode is outside the proof.
- The 18 SRAMs are compared at their pins.
- The first proof keeps its limit of one hour and the second has 30 minutes,
  so an undecided chain can hold CI for 90 minutes.
