==========
Run Table
==========

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures at the slow corner; a dash
means that the stage did not produce the figure.

.. table:: Runs

   ===== ============================ =========== ======== ========= ======== ========= ===== =================
   Run   Level and change             Stage       WNS, ns  TNS, ns   Hold, ns Overflow  DRC   Area
   ===== ============================ =========== ======== ========= ======== ========= ===== =================
   001   both, first synthesis        synthesis   --       --        --       --        --    473,000 um2 cells
   002   dxe_channel, placement       placement   -0.357   -6.47     --       1,303     --    1916.64 x 1277.64
   003   dxe_top, placement           placement   0.00     0.00      -0.63    8,652     --    4552.92 x 3035.28
   004   dxe_channel, back end        global rte  -0.724   --        0.067    0         --    1916.64 x 1277.64
   005   dxe_channel, BIST copies,    tree        -0.001   -0.001    0.068    1,255     --    52.3% placed
         early SRAM clock
   006   dxe_channel, routed, whole   sign-off    -0.120   -0.290    0.063    0         3     55.9% routed
         sign-off (second run)
   007   dxe_top, spine congestion,   global rte  -1.450   -620      -0.075   0         --    4552.92 x 3035.28
         tree, global route
   008   dxe_channel, SRAM pin        sign-off    +0.098   0.00      0.048    0         1     51.1% routed
         buffers, new outline
   009   dxe_top, detailed route,     route       --       --        --       0         0     4552.92 x 3035.28
         eco
   010   dxe_top on the partition of  eco, GDS    see 010  --        -0.010   0         0     4711.68 x 3141.12
         run 008, full eco reroute
   011   dxe_channel, pattern and     sign-off    -0.196   -1.551    0.023    0         1     51.3% routed
         frame inputs from 0 ns
   012   dxe_top on the partition of  eco, GDS    -0.755   -10.79    0.026    0         0     4711.68 x 3141.12
         run 011
   013   dxe_channel, close stage     sign-off    +0.031   0.00      0.047    0         1     51.3% routed
         without mirroring
   014   dxe_top, port buffers, tree  sign-off,   -0.735   -10.38    0.039    0         --    4711.68 x 3141.12
         mended, on the partition of  no DRC
         run 013
   015   dxe_channel, spares that     sign-off    +0.060   0.00      0.021    0         1     51.3% routed
         shift, close repair with an
         estimate
   016   dxe_top, shift reset repair, route;      -1.436   --        -0.005   0         --    4711.68 x 3141.12
         host chain ends, eco on the  eco failed
         routed views
   017   dxe_top, on the routed       sign-off    -0.524   -4.46     0.037    0         6     4711.68 x 3141.12
         views throughout
   018   dxe_channel, clock repeaters sign-off    +0.059   0.00      0.024    0         0     51.3% routed
         for far spares; PASS on the
         final GDS
   019   dxe_top, fixes by class      sign-off    -0.065   -0.086    -0.002   0         0     4711.68 x 3141.12
         (timing checks and DRC
         only)
   020   both rebuilt; dxe_top tck    sign-off    +0.154   0.00      0.061    0         0     4711.68 x 3141.12
         tree, port B lead, ECO
         route, last repair stage
   021   dxe_top, spare ties          release     +0.154   0.00      0.061    0         0     4711.68 x 3141.12
         extracted whole; PASS at
         both levels
   022   dxe_top, partition input     release     +0.135   0.00      0.061    0         0     4711.68 x 3141.12
         antennas; rebuild from an
         empty build folder
   023   both rebuilt: RTL repairs,   release     +0.002   0.00      0.059    0         0     4711.68 x 3141.12
         kit Liberty 0.1.4,
         partition guard stage
   024   both: partition tree balance release     +0.079   0.00      0.062    0         0     4711.68 x 3141.12
         and spare strip, top trunk,
         pin balance, eco_slew
   025   both: make signoff from a    sign-off    +0.079   0.00      0.062    0         0     4711.68 x 3141.12
         clean checkout, layout of
         run 024 again
   026   both: make signoff from a    eco_final   --       --        --       --        --    4711.68 x 3141.12
         clean checkout; top eco
         placement the other way,
         eco_final route hung
   027   dxe_top from run 026's eco   sign-off    +0.153   0.00      0.063    0         0     4711.68 x 3141.12
         database: session
         placements, held diode nets
   028   both, ring 5 um apart,       top route   --       --        --       0         --    4711.68 x 3141.12
         partition fill in its
         obstruction, log SRAM
         diodes (partition signed
         off, top eco not ended)
   029   dxe_top: antenna stage by    route       --       --        --       0         --    4711.68 x 3141.12
         layer, log SRAM diodes
         removed (eco stalled with
         527)
   ===== ============================ =========== ======== ========= ======== ========= ===== =================

The pictures of the placed levels are ``dxe_channel_place.png`` and
``dxe_top_place.png``; those of the routed levels are
``dxe_channel_route.png`` and ``dxe_top_route.png`` (run 024,
the partitions shown by their abstracts); ``dxe_top_place.png`` is run 016's. Each is written by the flow's picture target
(``make channel-png``, ``make top-png``, ``make channel-route-png``, ``make top-route-png``) and
reduced to 900 pixels with ImageMagick (``convert -resize 900x -colors 64``; the top's routed picture of run 024 likewise).
``dxe_top_route_027.png`` is run 027's routed top, reduced the same way. ``dxe_top_ring_corner_028.png`` is the south-west corner of run 028's ring (TopMetal1 and TopMetal2), written from the route stage's database.
Figures of runs 006 and 008 on WNS and TNS are sign-off's, on the
extraction scaled as the sign-off scales it; the DRC column counts
sign-off's violated rules (run 006: its first whole run). Run 009 stopped
in the eco stage; its figures are those of the route stage. The WNS of
run 007 is the flow's, on ``scan_en``, which sign-off holds at 0; run 010's
sign-off figures by mode are in its record, and its hold column is the
eco stage's own. Run 011's and run 013's figures are sign-off's, as are run 014's (func setup, the worst hold of
every mode, DRC not run); run 012's WNS and TNS are sign-off's
in ``func`` and its hold figure the eco stage's own (func hold met at
sign-off). The overflow of run 005 is that of the global route at placement. Run 015's figures are
sign-off's (first whole run). Run 016's are the route stage's own on the
global route's estimate with ``scan_en`` at 0; its eco stage is in its
record. Run 020's are sign-off's, from its whole run on the top's final
database (``SIGNOFF OPEN``, parasitics open). Run 021's are sign-off's, from
the top's release run (``SIGNOFF PASS``), as are run 022's. Runs 017 and 018 are sign-off's (017: func setup and its TNS, the
worst hold of every mode). Run 028's row is the top's route stage (0 routing violations; its DRC is in record 028), and its partition passed sign-off as in runs 024 to 026. Run 029's row is the top's route stage with 527 log SRAM diodes (0 routing violations); its eco stage was stopped (record 029).
