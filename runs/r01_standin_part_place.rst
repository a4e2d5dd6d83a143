Stand-in partition to placement
===============================

The first pass of the partition flow ran on a stand-in with the partition's
real ports (243 pins), its two ``fakeram_256x128`` and SATD-like lanes,
registered at both ends, while the partition RTL was still being written.
It synthesized to 38,262 cells with 3,360 flops. The stand-in is not
committed, and its timing says nothing about the real design.

.. image:: r01_standin_part_place.png

Three faults of the flow showed up and were mended:

* ``dbInst swapMaster`` refuses a scan twin, since it has two more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L

  The scan swap now creates the twin, moves the nets over, deletes the plain
  flop and gives the twin its name.

* The floorplan's timing repair ran on wire-load models and could not touch
  the unbuffered scan enable, which drives every flop::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -6520.248 | -297043.6 | -20582456.0 | 4292 | u_gate.u_icg/SE

  It made no move in 67 iterations. With ``REMOVE_ABC_BUFFERS = 1`` the
  floorplan drops synthesis buffers instead and placement buffers afresh.

* ``scripts/flow_check.tcl`` found 29,742 supply pins of placement buffers
  on no supply net (``MISS supply pin place25998/VDD is not on a POWER net``).
  ``global_connect`` now follows global placement, resizing and detailed
  placement, and the tree's repair.

The floorplan came out as planned: SRAMs at the south-west, MY and R0
around a 10 um channel, pins from the west end of the north edge to 48.8 um.
With ``PLACE_DENSITY`` at 0.60 against 48% utilization the cells gather near
the pins and the SRAMs and leave the east end thin.

Sign-off's early run on this database passed (``SIGNOFF PARTIAL``: lock,
placement taps, exceptions, constrained and sdc, 14,068 timed endpoints).
