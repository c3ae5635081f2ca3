..
   ===========================================================================
   index.rst : Oruro-PGO documentation index
   ===========================================================================

##########################################
Oruro-PGO pose-graph optimizer
##########################################

Oruro-PGO is the pose-graph optimizer of the embedded SLAM SoC, one flat
ASAP7 block at 1.2 GHz with 46 SRAM macros. Its documents are listed below.

=====================  =======================================================
Document               Content
=====================  =======================================================
``spec.rst``           block specification with floorplan, clocking and results
``interface.rst``      ports, AXI usage, ring packets, registers, DRAM layouts
``bus_plan.rst``       stations, lengths and layers of the bank buses
``design_review.rst``  review of the architecture plan and its covering runs
=====================  =======================================================
