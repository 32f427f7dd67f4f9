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
   ===== ============================ =========== ======== ========= ======== ========= ===== =================

The pictures of the placed levels are ``dxe_channel_place.png`` and
``dxe_top_place.png``.
