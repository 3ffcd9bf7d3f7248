Trials of the repair on the global routes with the fitted layer RC
==================================================================

Three trial runs judged the new floorplan, the fitted layer RC
(``flow/layer_rc.tcl``) and the repair on the global routes before the first
full run with them (run f15). They ran the flow stages by hand in build folders
of their own, on 7 or 8 threads, and timed the global routes with a script that
loads the slow corner alone with the fitted RC. Their build folders were lost
when the build machine was replaced, so this record holds the figures written
down while they ran, not the tool's log lines; the third trial did not finish.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it held
     - Placement WNS
     - After the tree
     - Global routes, before repair
     - Global routes, after repair
   * - t15a
     - run f14's RTL, the new outline (core 2065.92 x 2090.34 um), fitted RC,
       the tree builder's own tree
     - +0.010 ns
     - 1,406 hold cells
     - 0 overflow (12.85% of the tracks used); -1.033 ns, -252 ns in all
     - with buffering: -1.198 ns, -13.7 ns; resizing only: -0.796 ns, -68.9 ns
   * - t15b
     - the current RTL (core 2083.68 um), the own trunk and taps
     - -0.052 ns
     - 1,514 hold cells, insertion about 3.3 ns on placement parasitics
     - 0 overflow; -0.910 ns, -201 ns in all
     - not run
   * - t15c
     - t15b's placement with 0.3 ns of setup margin after the tree
     - as t15b
     - not finished
     - not finished
     - not finished

Diagnosis
---------

* With buffering, the setup repair on the global routes strung a chain of 30
  rebuffer cells on one butterfly path of t15a and made its path 4 ns longer
  at the worst step; the total fell, the worst slack got worse.
* ``remove_buffers`` on such chains inside ``global_route -start_incremental``
  stopped OpenROAD in ``GlobalRouter::removeNet``, twice.
* In t15b the worst paths on the global routes were the calibrator's
  quotient and remainder registers, the butterfly, and the reset fanout, where
  a ``buf_2`` drives 367 fF; the butterfly path also saw about 0.34 ns of skew
  between two tap branches.
* Setup went from -0.05 ns at placement to -0.91 ns on the global routes in
  t15b, with the repair after the tree working to no margin.

Fix
---

``flow/grt_repair.tcl`` repairs setup on the global routes by resizing only
(``-skip_buffering``), ``flow/post_cts.tcl`` leaves the link outputs out of its
setup repair as the global-route step does, and ``flow/cts.mk`` sets the setup
margin after the tree to 0.3 ns (``SETUP_SLACK_MARGIN``), so that the datapaths
are buffered where placement parasitics still allow it. Commit c432a47 holds
the three changes; run f15 is the first full run with them.
