Mutants, second run
===================

Mutant 98 inverts bit 0 of the constant in ``skid_count_next == 2'd1`` in the
ready logic of the IQ input. ``iq_ready`` then waits for an empty skid buffer
instead of rising while one held beat is left. This shows only after the block
has taken a first beat that it cannot start yet, which the first run's bench
never offered, and *cfp interface* gave no cycle for the release.

We measured the RTL in every case that holds a first beat and wrote the result
into *cfp interface*, section Held first beat. In short, ``iq_ready`` stays
high in the cycle after the held beat and falls in the next. With no beat
behind the held one it is high in every other cycle, and it is high again from
the cycle in which the held beat starts, two cycles after the waiting group's
drain starts. An ``iq_first`` in place of the last beat of a group is the one
exception. The rule breaks no other rule of the specification, so the RTL
stays as it is.

The first run of the bench now holds a first beat in four cases and checks
``iq_ready`` in every cycle from the held beat to its release. The release
cycle is checked against an output pixel of the drain ahead or of the waiting
group. Two of the cases pause for eight cycles after the held beat.

Result
------

The run was ``signoff run signoff/cfp.toml --only bench,coverage,mutants`` on
the default draw::

    PASS  bench        16 of 16 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 768 s
      all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
      control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The run ``test=first,seed=1`` caught mutant 98 at the first pause, in both
cases that have one::

    ERROR 40200580 ns cycle 59118: iq_ready 0 in cycle 3 after a held first beat (group 3), none taken behind it
    ERROR 72975900 ns cycle 107317: iq_ready 0 in cycle 3 after a held first beat (group 7), none taken behind it

Without the pauses, the release check alone also catches it. ``iq_ready``
then rises one cycle late (708 cycles after the held beat against 707, and
4,185 against 4,184).

================ ============================================= =====================================
mutant           change                                        answer
================ ============================================= =====================================
97               start permission chosen by the wrong parity   workload run fails if ``iq_ready`` falls
107              lane 2 drain enable stuck on                  first run: discard drain on a bank
                                                               that the next group writes
28, 31           normalizer shift constants                    full-scale run: sparse group with
                                                               window power 1 and tiny magnitudes
96               lane pipeline gate loses one valid term       last beat of a group alone after a
                                                               bubble
98               ``iq_ready`` rises one cycle later after a    first run: ``iq_ready`` after a held
                 held first beat                               first beat, cycle by cycle
21               seam write also in a last frame (lane 3)      survives
110              reset term of one seam gate enable (lane 0)   survives
================ ============================================= =====================================

.. table:: Figures before and after

   ================================ ============ ============
   figure                           first run    second run
   ================================ ============ ============
   mutants caught, all              29 of 30     29 of 30
   mutants caught, control logic    18 of 20     19 of 20
   line coverage                    98.80%       99.10%
   branch coverage                  95.06%       96.58%
   RTL runs together                8.9 s        18.8 s
   ================================ ============ ============

The survivors 21 and 110 stay, for the reason given in the first record: both
change only seam-buffer entries that the previous frame always writes before
any frame reads them, so no port can show them.

Not checked here
----------------

- The gate-level runs were not part of this run. The RTL runs now take
  18.8 s together, most of it in the reset sweeps of the reset and drainreset
  runs, and the gate-level and mutant checks repeat them.
- The same bench change adds the reset sweeps of *cfp: blood-flow
  decorrelation processor*, section Verification. Released after its own
  8 cycles while the ring was still in reset, the core took the old
  configuration instead of the defaults (group 6 of the reset run, from its
  first pixel on). *cfp interface* now requires the core to be released with
  the ring or after it, and the bench does so.
