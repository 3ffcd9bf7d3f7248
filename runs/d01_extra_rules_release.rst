The kit's extra DRC rules on the release 1.0 GDS (run d01)
==========================================================

``make signoff`` leaves the kit's extra DRC rules out, as sign-off does at
release for a design of over 10,000 cells. Run d01 runs them once on the GDS
of release 1.0, the final GDS of run f16 (``runs/f16_clean_signoff.rst``;
SHA-256 ``c8dd2aab79b6...``, as sign-off's report names it), with the
configuration that ``make drc-extra`` generates from the release one with
only ``decks.extra_rules`` turned on:

.. code-block:: text

   sed 's/^extra_rules = false$/extra_rules = true/' signoff/kakamega_ifp.toml > build/signoff_extra/kakamega_ifp.toml
   signoff run build/signoff_extra/kakamega_ifp.toml -j 4 --only drc --out .../extra16

It ran in run f16's clone (commit 860415e) on 4 threads at a lowered
priority, beside other runs, from 21:55 to 01:03 (11,237 s). The extra rules
now run in six parts beside the main and density rules; the longest part, on
one thread, took 9,596 s. A run of the same rules on run f15's GDS with an
earlier version of the command, as one flat deck on one thread, was stopped
without a result after 4 hours 18 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11237 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, ... (the kit's)
           note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL kakamega_ifp (not signed off): 1 passed; not run: lock, design, bench, ...

   deck: ran 863 KLayout rules, density      (run f16's sign-off, extra rules left out: 591)
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

Each part's own log ends with ``Number of DRC errors for maximum rule set:
0``. The 967 markers that are not counted are the kit's bond pad against its
I/O cell (Pad.fR), inside the kit's pad cells, as in every sign-off run of
this chip. No marker of the extra rules is left to list.
