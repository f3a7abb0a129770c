Mutants
=======

The first mutant run (``signoff run signoff/cfp.toml --only mutants``) met
its bars with eight survivors. Five of them got better tests, and the second
run on the same draw caught 29 of the 30 drawn over all modules and 18 of
the 20 in control logic.

================ ============================================= =====================================
mutant           change                                         answer
================ ============================================= =====================================
97               start permission chosen by the wrong parity    workload run fails if ``iq_ready`` falls
107              lane 2 drain enable stuck on                   first run: discard drain on a bank
                                                                that the next group writes
28, 31           normalizer shift constants                     full-scale run: sparse group with
                                                                window power 1 and tiny magnitudes
96               lane pipeline gate loses one valid term        last beat of a group alone after a
                                                                bubble
21               seam write also in a last frame (lane 3)       survives
110              reset term of one seam gate enable (lane 0)    survives
98               ``iq_ready`` rises one cycle later after a     survives
                 held first beat
================ ============================================= =====================================

Survivors
---------

- **21 and 110** change only seam-buffer entries that are always written by
  the previous frame before any frame reads them. Frame 0 reads nothing, and
  every restart (early ``iq_first``, core reset) begins at frame 0, so no
  port can show either change.
- **98** moves the cycle in which ``iq_ready`` rises after a first beat was
  held at a group start, which happens only for an early ``iq_first`` or the
  closing beat of a lost group while a drain waits. The specification gives
  no cycle for that release, and both behaviours meet its rules, so no check
  derived from it can fail. This is a weakness of the bench: a release
  latency would have to be specified first.
