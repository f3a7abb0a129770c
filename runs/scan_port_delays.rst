Scan port delays in the functional mode
=======================================

The third whole sign-off run failed its constraints check on the scan ports
in the functional mode. The functional SDC gave them a maximum and a minimum
delay of 0 against the mean clock arrival, and the check wants a maximum above
zero for every port that a mode constrains::

    fail input_delay/func: scan_in[0] ... [0, 0] ns against the mean clock
      arrival at SS (max above 0); the same for scan_out

Cause and fix
-------------

In the functional mode ``scan_en`` is held low, so ``scan_in`` reaches no
register and ``scan_out`` only mirrors the last flop of its chain. The ports
need no outside budget there, but they must still be constrained, or the last
flop's path to ``scan_out`` and its hold go unchecked. The functional SDC now
gives every scan port a 10 ps maximum and a zero minimum against the mean
clock arrival of its clock (``ring_clk`` for chain 16, ``clk_core`` for the
others). That leaves the chain ends nearly the whole period and keeps their
hold checked. The shift mode keeps its own budgets in ``cfp_shift.sdc``.

The sign-off configuration records the same figures for these ports in the
functional mode (``input_ns`` and ``output_ns`` of ``[0.0, 0.01]``), with a
comment that they set no target of their own.

Judgement
---------

The change was judged on the routed layout of commit ``8adc9db`` (the one that
the third run's fixes were checked on) with a run of the four checks that
read the SDC::

    signoff run signoff/cfp.toml -D build=build/cfp4 -j 4 \
      --only sdc,constrained,exceptions,slack

================ =============================== ===============================
Check            Third run (``3c7eca7``)         SDC change (``8adc9db`` layout)
================ =============================== ===============================
sdc              FAIL (scan ports, max 0)        PASS, 21 of 21
constrained      PASS                            PASS, 19 of 19
exceptions       PASS                            PASS, 3 of 3
slack            PASS, setup +15.7, hold +8.8    PASS, 42 of 42, setup +16.2,
                                                 hold +9.9 ps
================ =============================== ===============================

The run took 42 minutes at four cores, most of it in the SDC audits. The
constrained check noted that ``core_rst_n`` and ``ring_rst_n`` are timed by
``set_max_delay`` alone with no port budget, which is as the crossings
section of the SDC intends. The entries in the sign-off configuration were
reworded after this run to give the SDC's own figures (their bounds were
``[0.0, 0.0]``, which the SDC met as well), so the next whole run reads them
again.
