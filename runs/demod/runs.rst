Partition runs
==============

Every run used 8 threads and seed 1, but run 14, which used 4. Setup
figures are at the slow corner and hold figures the worst of the three
corners, from the flow's own extraction unless the run was signed off. Cell area counts standard cells
with buffers and the clock tree, without fill. No run had global-route
overflow or a detailed-route marker.

.. table::

   ===  ===============================  =========  ========  =======  ========  ========  =====  ==========  ================================
   run  change                           stage      WNS (ns)  TNS      hold      overflow  DRC    cell area   record
                                                                       (ns)                        (um2)
   ===  ===============================  =========  ========  =======  ========  ========  =====  ==========  ================================
   1    first pass, 60 um leaf clusters  routed     0.734     0.0      0.041     0         0      550,500     ``first_route.rst``
   1    the same, at sign-off            signed     0.955     0.0      0.049               0                  ``signoff_first.rst``
   2    100 um leaf clusters             routed     0.833     0.0      0.033     0         0      552,977     ``clock_clusters.rst``
   3    hold to 0.15 ns on the routes    routed     0.547     0.0      0.071     0         0      554,359     ``hold_margin.rst``
   3    the same, at sign-off            signed     0.661     0.0      0.091                                  ``hold_margin.rst``
   4    SNR estimator RTL change         routed     0.771     0.0      0.095     0         0      556,146     ``stale_gds.rst``
   4    the same, at sign-off            signed     0.972     0.0      0.102                                  ``stale_gds.rst``
   5    clock gate RTL change            routed     0.656     0.0      0.088     0         0      552,018
   6    core at 54%, one Metal5 RC, ECO  ECO        0.760     0.0      0.111     0         0      552,840     ``outline_54.rst``
   6    the same, at sign-off            signed     0.968     0.0      0.120               0                  ``outline_54.rst``
   7    estimates, margins by class      ECO        0.996     0.0      0.133     0         0      562,673     ``../stage_margins.rst``
   7    the same, at sign-off            signed     1.011     0.0      0.125               0                  ``../release_1_1.rst``
   8    reset tree built at placement    ECO        0.910     0.0      0.161     0         0      564,707     ``../reset_tree.rst``
   8    the same, slack at sign-off      signed     0.921     0.0      0.158                                  ``../reset_tree.rst``
   9    routed estimate's layer values   ECO        0.523     0.0      0.155     0         0      559,686     ``../tcdemod/correlation_estimate.rst``
   9    the same, slack at sign-off      signed     0.593     0.0      0.149                                  ``../tcdemod/correlation_estimate.rst``
   10   antenna repair after routing     ECO        0.910     0.0      0.161     0         0      564,717     ``../antenna.rst``
   10   the same, slack at sign-off      signed     0.921     0.0      0.158                                  ``../antenna.rst``
   11   scan class, reset tree at 0.5    ECO        0.708     0.0      0.119     0         0      548,742     ``area_1_3.rst``
        ns, shared ties, repair of
        failing paths, 9 and 10 merged
   11   the same, slack at sign-off      signed     0.784     0.0      0.115                                  ``area_1_3.rst``
   12   11 with area recovery at global  ECO        0.362     0.0      0.113     0         0      547,225     ``area_1_3.rst``
        route (not kept)
   12   the same, slack at sign-off      signed     0.449     0.0      0.112                                  ``area_1_3.rst``
   13   11 with one cell moved in the    ECO        0.708     0.0      0.119     0         0      548,742     ``area_1_3.rst``
        ECO for sign-off's router check
   14   release 1.4's RTL merged         ECO        0.677     0.0      0.113     0         0      547,415     ``area_seeds.rst``
   14   the same, slack at sign-off      signed     0.767     0.0      0.114                                  ``area_seeds.rst``
   15   14 with clock leaves at 0.15 ns  grt        0.317     0.0      0.133     0                544,227     ``area_seeds.rst``
   16   15 with four-cut supply stacks   ECO        0.607     0.0      0.115     0         0      544,271     ``area_seeds.rst``
   17   16 with the area price at 0.6    ECO        0.647     0.0      0.123     0         0      544,765     ``area_seeds.rst``
   17   the same, slack at sign-off      signed     0.661     0.0      0.121                                  ``area_seeds.rst``
   18   11 with the ECO's Metal2 gaps    ECO        0.705     0.0      0.119     0         0      548,742     ``notch_query.rst``
        found by query, 24 cells
        mirrored
   18   the same, slack at sign-off      signed     0.781     0.0      0.115               0                  ``notch_query.rst``
   19   repaired RTL after release 1.5   ECO        0.833     0.0      0.116     5         0      558,285     ``../repairs_1_5.rst``
        (die over its goal)
   19   the same, slack at sign-off      signed     0.897     0.0      0.115                                  ``../repairs_1_5.rst``
   20   19 with the handover test        ECO        0.657     0.0      0.120     0         0      553,829     ``../repairs_1_5.rst``
        trimmed, eight-site margins
        and global-route margins
   20   the same, slack at sign-off      signed     0.719     0.0      0.120               0                  ``../repairs_1_5.rst``
   21   aid with its fine stage          ECO        0.643     0.0      0.117     0         0      556,554     ``acquisition_fine.rst``
        (commits 6b88bb9 and bead18f,
        the same layout)
   21   the same, slack at sign-off      signed     0.721     0.0      0.119               0                  ``acquisition_fine.rst``
   ===  ===============================  =========  ========  =======  ========  ========  =====  ==========  ================================
