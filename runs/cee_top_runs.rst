Top runs
========

One row per top run that decided something. Setup times are at the slow
corner (WC), with an ideal clock up to placement and the built tree after
it, all with estimated parasitics, and the ECO rows on the sign-off's
extraction; the record of each run gives its command and cause.

============================ ========= ======== ====== ========= ========== ===== ============ ==============================
Run                          Stage     WNS ps   TNS ps Hold ps   Overflow   DRC   Cell area    Record
                                                                                  um2
============================ ========= ======== ====== ========= ========== ===== ============ ==============================
Floorplan, partition outline floorplan --       --     --        --         --    --           cee_top_floorplan.rst
Placement, partition outline placement +74.3    0      -5.4      1.1% tiles --    5,950 synth  cee_top_place_outline.rst
Placement, decoder region    placement +9.0     0      -6.7      1.6% tiles --    6,195        cee_top_place_outline.rst
Early sign-off, outline      placement --       --     --        --         --    --           cee_top_constraints_early.rst
Placement, abstract, lead    placement -158.7   -601.0 -573.4    --         --    6,117        cee_top_place_abstract.rst
Placement, abstract, no lead placement +62.0    0      -21.3     --         --    6,117        cee_top_place_abstract.rst
Placement, later RTL         placement +78.1    0      -21.0     1.1% tiles --    6,072        cee_top_place_abstract.rst
Clock tree, outline          cts       +0.4     0      +14.0     --         --    --           cee_top_clock_outline.rst
Placement, scan chains       placement +53.2    0      -15.9     1.1% tiles --    6,099        cee_top_place_scan.rst
Clock tree, first abstract   cts       +0.65    0      +14.7     --         --    7,036        cee_top_clock_abstract.rst
Clock tree, hold margin 6 ps cts       -0.40    -0.40  +5.8      --         --    6,767        cee_top_grt_abstract.rst
Global route, thin pins      grt       failed   --     --        --         --    --           cee_top_grt_abstract.rst
Placement, pins along layer  placement +84.7    0      -15.9     1.2% tiles --    6,093        cee_top_grt_abstract.rst
Clock tree, pins along layer cts       -0.54    -0.54  +3.0      --         --    6,756        cee_top_grt_abstract.rst
Global route, hub congestion grt       failed   --     --        62 edges   --    6,756        cee_top_grt_abstract.rst
Floorplan, partition grids   floorplan --       --     --        --         --    --           cee_top_ir.rst
Placement, partition grids   placement -1.5     -1.5   --        0 (grt)    --    --           cee_top_ir.rst
Placement, rebuilt partition placement +1.8     0      --        --         --    5,854        cee_top_rebuild.rst
Clock tree, rebuilt          cts       +5.0     0      +5.5      --         --    --           cee_top_rebuild.rst
Global route, rebuilt        grt       +1.2     0      +4.5      0          --    --           cee_top_rebuild.rst
Detailed route, rebuilt      route     --       --     --        --         0     6,535        cee_top_rebuild.rst
ECO, wire round              route     stopped  --     --        --         --    --           cee_top_eco.rst
ECO, threshold round         routed    -0.6     -0.9   +12.1     --         0     6,427        cee_top_eco.rst
ECO on base_vt views         routed    -0.6     -0.9   +12.1     --         0     6,427        cee_top_eco.rst
Views, placed part abstract  cts       failed   --     -2969.7   --         --    --           cee_top_views.rst
Views, tree part abstract    cts       +0.13    --     +5.81     --         --    --           cee_top_views.rst
Mended RTL, tree part views  cts       +0.68    --     +5.85     --         --    --           cee_top_mended.rst
Mended RTL, tree part views  grt       --       --     -17.9     --         --    --           cee_top_mended.rst
============================ ========= ======== ====== ========= ========== ===== ============ ==============================
