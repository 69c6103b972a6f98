============
Run records
============

1 Runs
======

Each run that decided something is listed in the table below. Slacks are at
the SS corner with 5% OCV derates and the SDC's uncertainty, with ideal
clocks before the clock tree and propagated clocks from it on. Hold is the worst hold slack at that point, at FF from the partition's
clock tree on.
Overflow is the global placer's final routing overflow estimate (GPL-0041),
or the global router's total overflow for a routed stage (the top's runs 008 and 009 give its first pass), and the area is the standard-cell area with taps. Runs are numbered per level;
the top's run 001 used a stand-in netlist made before its lookup units
existed, and its TNS adds the ``core_clk`` and ``pbuf_clk`` totals. Run 003 failed legalization and gives its slack at the end of repair. The top's runs 007, 010 and 011 read hold at SS, because only slow views of the partition existed. Partition runs 010 to 013 give sign-off's own figures (run 010 before its ECO, run 011 after the ECO and a new route, run 012 from its slack and electrical checks only, run 013 after the threshold swaps, SIGNOFF PASS), with hold the worst of both modes (removal in shift), and the DRC count of the detailed router. The top's run 010 gives its detail row's overflow from the router's first pass. Top run 012 combines the floorplan of run 010 with the trees of run 011 on the routed partition's views; its global route did not converge. Top run 013's global route row is before the stage's repair, which had not ended when this table was written. Top run 014's global route row is after the stage's two repair rounds, on the global route's estimates, with hold at SS; its detail route row gives the router's count after iteration 13 of a route that had not finished. Top run 015's rows are on the partition built again from an empty build folder, whose sign-off equalled run 013's; its detail route row gives the count after iteration 10, where the route was stopped. Top run 016 is recorded in run 015's record; its detailed route had not ended when the table was written. Top run 017 is a trial on views written from the partition's first detailed route, before its ECO, in a scratch work tree; its global route row gives setup at SS on the global route's estimates and hold at FF read with placement parasitics in a session of that corner alone. Top run 018 is on the hand-off views of the partition built a fourth time (record 017), with the rows cut before the grid; its global route row gives setup at SS on the global route's estimates and hold as the last line of the stage's hold repair, on placement parasitics with SS and FF in one session; its detail route row gives the route stage's own extraction at SS and the router's final count, and its sign-off row gives sign-off's figures for that route finished before the ECO (``route_final``), with hold the worst of both modes and all corners and the cell area without taps; its ECO row gives sign-off's slack checks on the ECO's finished database and the ECO router's count. Top run 019 is built from the floorplan on the same partition views; its rows read as run 018's, and its ECO row gives the ECO router's count after iteration 8, where the stage was stopped. Top run 020's rows are four floorplans at the die area goal (A to D), each read after its global route and before the stage's repair, on the global route's estimates; none was routed in detail. Top run 021 is at run 019's outline with the other changes of that round, on the partition's merged views; its rows read as run 019's, and its detail route row gives the router's last count, in iteration 19, where the route was stopped. Top run 022 is run 021 with the end strips' new grid; its rows read as run 019's, with the ECO row's count from the ECO's route of the whole block and its sign-off row from the finished database after the ECO. Top run 023 is run 022's floorplan with the changes of record 022 and the clock tree's leaf balance; its rows read as run 022's. Top run 024 starts from run 023's detailed placement with the trunk's repeaters, the phase register's leaf and the threshold-swap ECO stage; its rows read as run 022's. Top run 025 builds the mended RTL from synthesis on partition run 014's signed-off views; its rows are the stages' own reports, its clock tree row before repair, its global route row after the stage's repair, on its estimates, and its detail route row on the route stage's own extraction at SS with the router's final count. Top run 026 builds the lookup forwarding from synthesis on views of partition run 015's first finished database; its rows read as run 025's, and its detailed route was ended by the kernel for lack of memory. Top run 027 builds the current RTL from synthesis on partition run 015's hand-off views; its rows read as run 025's, its ECO row is the threshold-swap stage's own report on its finished database (setup at SS, hold at FF), and its sign-off row gives sign-off's figures, with hold the worst of the functional mode (shift -4.2 ps). Partition run 015 builds the RTL with the filling lane path with run 014's flow from an empty build folder; its rows read as run 014's. Partition run 014 builds the mended RTL with run 013's flow from an empty build folder; its rows are the flow's own reports, with hold at FF, and its area includes taps; its ECO row is the ECO's route of the whole block, on its own extraction, in the functional mode, and its sign-off row gives sign-off's figures on the finished database after the hold, slew and swap stages (SIGNOFF PASS), with hold the worst of both modes and the cell area without taps. The DRC count of partition runs 008 and 009 is the detailed router's
violation count when it was stopped, and run 009's slacks (GR) are those of
its global route.

===== ========== ============= ========== ============= ========= ======== ===== ============ ==============================
run   level      stage         WNS (ps)   TNS (ps)      hold (ps) overflow DRC   area (um2)   record
===== ========== ============= ========== ============= ========= ======== ===== ============ ==============================
001   lad_port   global place  -519.4     -4,292,212    not run   not read --    about 8,450  001_port_first_place.rst
002   lad_port   global place  -1,960.1   -12,026,434   not run   not read --    not read     002_port_scan_enable.rst
003   lad_port   global place  -469.0     -4,523,817    not run   1.35     --    about 8,790  002_port_scan_enable.rst
004   lad_port   detail place  -43.0      -354.2        +39.6     1.35     --    8,790        004_port_placed.rst
005   lad_port   detail place  -3.0       -3.0          not read  0.88     --    8,691        005_port_counter_events.rst
006   lad_port   clock tree    -12.7      -12.7         +4.6      --       --    9,567        006_port_scan_and_trees.rst
007   lad_port   global route  +1.8       0             +4.1      0        --    9,790        007_port_global_route.rst
008   lad_port   detail route  not read   not read      not read  0        1,029 9,790        008_port_detailed_route.rst
009   lad_port   detail route  +2.0 (GR)  0 (GR)        +7.7 (GR) 0        133   9,784        009_port_corridor_without_cells.rst
010   lad_port   sign-off      -5.6       -20.7         -32.9     0        0     9,746        010_port_routed.rst
011   lad_port   sign-off      +1.8       0             -2.1      0        0     9,788        011_port_eco_reroute.rst
012   lad_port   sign-off      +10.5      0             -0.6      0        0     not read     012_port_eco_margins.rst
013   lad_port   sign-off      +10.5      0             +1.4      0        0     9,823        013_port_threshold_swaps.rst
014   lad_port   global route  +6.2       0             +8.0      0        --    9,825        014_port_mended_rtl.rst
014   lad_port   detail route  +8.0       0             +4.6      0        0     not read     014_port_mended_rtl.rst
014   lad_port   ECO           +21.0      0             +3.8      0        0     not read     014_port_mended_rtl.rst
014   lad_port   sign-off      +8.9       0             +0.4      0        0     9,849        014_port_mended_rtl.rst
015   lad_port   detail place  -4.5       not read      not read  --       --    8,730        015_port_lane_path.rst
015   lad_port   clock tree    +7.3       0             +3.3      --       --    9,660        015_port_lane_path.rst
015   lad_port   global route  +0.2       0             +8.0      0        --    9,806        015_port_lane_path.rst
015   lad_port   detail route  +7.7       0             +2.9      0        0     not read     015_port_lane_path.rst
015   lad_port   ECO           +8.5       0             +0.7      0        0     not read     015_port_lane_path.rst
015   lad_port   sign-off      +7.8       0             +0.4      0        0     9,833        015_port_lane_path.rst
001   top        detail place  -21.8      -50.5         not run   not read --    2,164        001_top_flow_bring_up.rst
002   top        detail place  -187.8     -66,031       +38.2     82.1     --    7,128        002_top_first_real_placement.rst
003   top        place repair  -108.8     about -30,500 not run   --       --    7,128        003_top_engine_and_bus_fences.rst
004   top        detail place  -181.6     -61,382       not read  not read --    7,555        004_top_engine_stage5.rst
005   top        detail place  -40.9      -421.1        +38.1     49.2     --    7,500        005_top_bus_stages_placed.rst
006   top        detail place  -30.0      -124.8        +25.0     16.4     --    7,553        006_top_table_select.rst
007   top        clock tree    -110.1     -4,983.8      +15.1     --       --    8,373        007_top_clock_trees.rst
008   top        global route  not read   not read      not read  869,722  --    8,373        008_top_global_route.rst
009   top        detail place  -34.3      -1,444.8      not read  699,605  --    not read     009_top_taller_north_band.rst
010   top        detail place  +1.6       0             not read  1,997    --    7,461        010_top_central_logic.rst
010   top        global route  -60.9      -3,148.1      +7.7      0        --    8,319        010_top_central_logic.rst
011   top        clock tree    -47.9      -1,829.1      +12.2     --       --    8,261        011_top_clock_groups.rst
012   top        clock tree    -8.1       -16.6         not read  --       --    not read     012_top_trees_on_routed_views.rst
013   top        clock tree    -5.0       -23.9         not read  --       --    not read     013_top_corridor_obstructions.rst
013   top        global route  -257.7     -20,028.8     not read  0        --    not read     013_top_corridor_obstructions.rst
014   top        clock tree    +2.4       0             not read  --       --    not read     014_top_pin_access.rst
014   top        global route  +0.2       0             +0.2      0        --    not read     014_top_pin_access.rst
014   top        detail route  not read   not read      not read  0        538   not read     014_top_pin_access.rst
015   top        clock tree    +0.8       0             not read  --       --    not read     015_top_sram_pin_escape.rst
015   top        global route  +0.1       0             not read  0        --    not read     015_top_sram_pin_escape.rst
015   top        detail route  not read   not read      not read  0        578   not read     015_top_sram_pin_escape.rst
016   top        clock tree    -22.9      -356.0        not read  --       --    not read     015_top_sram_pin_escape.rst
016   top        global route  +0.6       0             not read  0        --    not read     015_top_sram_pin_escape.rst
017   top        clock tree    -21.7      -372.6        not read  --       --    not read     016_top_fast_corner_hold.rst
017   top        global route  +0.1       0             -43.7     0        --    not read     016_top_fast_corner_hold.rst
018   top        clock tree    -22.8      -353.4        not read  --       --    not read     017_top_rails_over_partitions.rst
018   top        global route  +0.4       0             -0.1      0        --    not read     017_top_rails_over_partitions.rst
018   top        detail route  -60.5      -2,162.3      not read  0        13    not read     018_top_routed.rst
018   top        sign-off      -60.5      -2,162        -87.9     0        13    7,945        018_top_routed.rst
018   top        ECO           -21.9      -199.3        -86.7     0        7     not read     018_top_routed.rst
019   top        clock tree    -8.2       -75.8         not read  --       --    not read     019_top_grid_fixes.rst
019   top        global route  +0.1       0             -7.7      0        --    not read     019_top_grid_fixes.rst
019   top        detail route  -75.1      -2,251.7      not read  0        7     not read     019_top_grid_fixes.rst
019   top        sign-off      -75.1      -2,268        -68.1     0        7     7,952        019_top_grid_fixes.rst
019   top        ECO           not read   not read      not read  0        518   not read     019_top_grid_fixes.rst
020A  top        global route  -450.8     -108,213.9    not read  21,171   --    not read     020_top_goal_outline.rst
020B  top        global route  -401.4     -75,210.5     not read  166      --    not read     020_top_goal_outline.rst
020C  top        global route  -1,432.5   -442,611.8    not read  149,176  --    not read     020_top_goal_outline.rst
020D  top        global route  -468.7     -91,547.0     not read  37       --    not read     020_top_goal_outline.rst
021   top        clock tree    -19.8      -140.0        not read  --       --    not read     021_top_fixes_at_old_outline.rst
021   top        global route  0.0        0             +10.0     0        --    not read     021_top_fixes_at_old_outline.rst
021   top        detail route  not read   not read      not read  0        48    not read     021_top_fixes_at_old_outline.rst
022   top        clock tree    -19.8      -140.0        not read  --       --    not read     022_top_end_strip_grid.rst
022   top        global route  +0.1       0             +10.0     0        --    not read     022_top_end_strip_grid.rst
022   top        detail route  -47.7      -1,788.3      not read  0        0     not read     022_top_end_strip_grid.rst
022   top        ECO           not read   not read      not read  0        0     not read     022_top_end_strip_grid.rst
022   top        sign-off      -285.8     -1,774        -49.4     0        0     8,308        022_top_end_strip_grid.rst
023   top        clock tree    -19.6      -131.9        not read  --       --    not read     023_top_clock_leaves_and_csr_eco.rst
023   top        global route  +0.4       0             not read  0        --    not read     023_top_clock_leaves_and_csr_eco.rst
023   top        detail route  -38.4      -1,799.8      not read  0        0     not read     023_top_clock_leaves_and_csr_eco.rst
023   top        ECO           not read   not read      not read  0        0     not read     023_top_clock_leaves_and_csr_eco.rst
023   top        sign-off      -33.6      -266.5        -16.1     0        0     8,428        023_top_clock_leaves_and_csr_eco.rst
024   top        clock tree    -19.6      -131.9        not read  --       --    not read     024_top_trunk_repeaters_and_vt_eco.rst
024   top        global route  0.0        0             not read  0        --    not read     024_top_trunk_repeaters_and_vt_eco.rst
024   top        detail route  -51.8      -2,820.6      not read  0        0     not read     024_top_trunk_repeaters_and_vt_eco.rst
024   top        ECO           not read   not read      not read  0        0     not read     024_top_trunk_repeaters_and_vt_eco.rst
024   top        sign-off      -11.8      -37.0         -28.6     0        0     8,387        024_top_trunk_repeaters_and_vt_eco.rst
025   top        detail place  -29.6      -485.6        not read  --       --    not read     025_top_mended_rtl.rst
025   top        clock tree    -10.5      -135.2        not read  --       --    not read     025_top_mended_rtl.rst
025   top        global route  +0.1       0             not read  0        --    not read     025_top_mended_rtl.rst
025   top        detail route  -38.5      -782.7        not read  0        0     not read     025_top_mended_rtl.rst
026   top        detail place  -44.7      -615.5        not read  --       --    not read     026_top_lookup_forwarding.rst
026   top        clock tree    -30.9      -383.6        not read  --       --    not read     026_top_lookup_forwarding.rst
026   top        global route  +0.2       0             not read  0        --    not read     026_top_lookup_forwarding.rst
027   top        detail place  -67.8      -701.8        not read  --       --    not read     027_top_finished_current_rtl.rst
027   top        clock tree    -31.7      -487.2        not read  --       --    not read     027_top_finished_current_rtl.rst
027   top        global route  -27.1      -147.3        not read  0        --    not read     027_top_finished_current_rtl.rst
027   top        detail route  -53.3      -1,808.5      not read  0        0     not read     027_top_finished_current_rtl.rst
027   top        ECO           -12.9      -41.2         -12.0     0        0     not read     027_top_finished_current_rtl.rst
027   top        sign-off      -12.9      -41.2         -12.0     0        0     not read     027_top_finished_current_rtl.rst
===== ========== ============= ========== ============= ========= ======== ===== ============ ==============================

2 Sign-off figures
==================

``signoff.csv`` is written by ``signoff run --record`` and is not edited by
hand. Its figures come from the sign-off run of partition run 015 on its
finished database (SIGNOFF PASS).
