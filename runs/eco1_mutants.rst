ECO 1, mutants
==============

Sign-off's mutant check was run on the patched RTL with the reset-order bench
added as an extra bench, on the default draw::

    signoff run signoff/cfp_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco1-function -j 6

    PASS  bench        16 of 16 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 533 s
    SIGNOFF PARTIAL cfp_eco1 (not signed off): 5 passed; not run: gatesim, size, ...

The sign-off configuration runs the first reset-order run (``+test=resetorder``)
only. It passed with no mutant on, in 9.7 s with sign-off's build. A copy of the
configuration with both runs (``+test=resetorder`` and ``+test=resetorder
+seed=2``) gave the same figures and survivors, with both runs passing with no
mutant on (11.0 s and 5.7 s).

.. table:: Figures

   ================================ ============ =============================================
   figure                           result       note
   ================================ ============ =============================================
   mutants caught, all              29 of 30     mutant 18 equivalent, mutant 10 set aside
   mutants caught, control logic    19 of 20     mutant 104 set aside
   line coverage                    99.10%       the same with the release bench alone
   branch coverage                  96.60%       the same with the release bench alone
   ================================ ============ =============================================

The release bench alone catches every mutant that is caught. No mutant of this
draw lies in the logic that the patch adds. The patch's own mask is checked by
the reset-order bench directly. Release 1.2 differs from the patched RTL only
in that mask and in the lanes' assertions, and the bench fails 42 of 148
offsets and 39 of 74 phases there.

Survivors
---------

Both survivors are those of *Mutants, second run*, on the same lines.

.. table:: Survivors

   ======== ===================================================== ==================================================
   mutant   change                                                reason it survives
   ======== ===================================================== ==================================================
   21       seam buffer also written in the last frame of a       the seam entries are read only by the next frame
            group (lane 3)                                        of the same group, and frame 0 of every group
                                                                  rewrites all of them first, also after a reset
   110      seam word 1 of lane 0 loses the reset term of its     the seam word has no reset value, and every word
            gate enable                                           is written before a frame reads it
   ======== ===================================================== ==================================================

No port can show either change, so no test in the reset-order bench can catch
them. They stay as listed survivors.

Not checked here
----------------

- Other draws (``--seed``), and mutants of the patch's mask in particular.
