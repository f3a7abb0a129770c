Views from sign-off's extraction
================================

The hand-off parasitics of release 1.0 came from the layout tool's own
extraction, and its timing models were written from them. Against sign-off's
figures for the same layout the models differed by up to 19.0 ps at SS and
11.4 ps at FF, against a tolerance of 20 ps, and the parasitics held 9.5% more
wire capacitance than the extraction that sign-off read. This run found the
cause and moved the views onto the extraction that sign-off reads.

Cause
-----

The routed DEF of the closing layout (commit ``622d86e``, the layout of
release 1.0) was extracted four ways with the platform's extraction rules
(``rcx_patterns.rules``, model 0), and each result was compared with
sign-off's SS parasitics net by net (``scripts/check_views_spef.py``, 92,730
nets).

.. list-table:: Extractions of one layout against sign-off's
   :header-rows: 1

   * - extraction
     - capacitance
     - largest difference on a net
     - agrees with sign-off's
   * - layout tool, from its database
     - 114.43 pF
     - 66.8% capacitance, 46.3% resistance
     - no
   * - layout tool, from the DEF
     - 114.43 pF
     - as above
     - no
   * - OpenROAD, from the DEF
     - 104.51 pF
     - 0.001% capacitance, 92.3% resistance (vias without a value)
     - capacitance only
   * - OpenROAD, from the DEF, with the platform's via resistances (setRC.tcl)
     - 104.51 pF
     - none
     - every net, capacitance and resistance

The layout tool reads the same layout whether from its own database or from
the DEF, so the difference lies in its extraction engine, not in the layout:
it gives 16.8% more capacitance on the median net (40.6% at the 90th
percentile) and 36.6% more resistance. OpenROAD's extraction with the
platform's RC script gives sign-off's parasitics exactly.

Fix
---

``make views`` now extracts the routed DEF with OpenROAD, after the
platform's RC script, and checks the result against sign-off's SS
parasitics: every net's capacitance and resistance within 0.1%, the rounding
of the written numbers. The check is seen to fail on a copy with one net's
capacitance raised by 1%. The netlist, abstract and timing models are written
as before.

Result
------

The views of the release layout were built again with the new parasitics.

.. table:: Views against sign-off, before and after

   ================================== ======================= =======================
   figure                             release 1.0 views       views after this change
   ================================== ======================= =======================
   parasitics against sign-off's      114.43 against 104.51   104.51 against 104.51
                                      pF, every net differs   pF, no net differs
   SS model: largest, median          19.0 ps, 1.3 ps         9.5 ps, 0.0 ps
   FF model: largest, median          11.4 ps, 0.5 ps         7.5 ps, 0.0 ps
   clk_core late mean at SS           359.69 ps               355.85 ps
   clk_core early mean at FF          184.75 ps               183.09 ps
   ================================== ======================= =======================

The largest model differences left are the setup and hold of IQ inputs at
the long west-edge input wires (``iq_data[92]``: hold 9.5 ps at SS, setup
7.5 ps at FF).
Every other figure lies within 6.6 ps (``ring_load`` hold at SS), and the
median is 0.0 ps at both corners. The tolerance of the model check is
therefore tightened from 20 to 15 ps a figure, and from 5 to 2 ps in the
median. It still catches each fault that a model is prone to: a fast model
with slow delays (65.6 ps in the median, 272.3 ps at worst, in this build's
spoilt check), a driving cell counted into the clock
arcs (every figure moved alike) or a derate left out (5% of a 500 ps arc).

The clock arrivals, and with them the port delays of the hand-off
constraints, moved by up to 3.8 ps, since the clock nets now carry sign-off's
resistance and capacitance. *cfp integration* gives the new figures.
