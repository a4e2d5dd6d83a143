Intra mode search unit design notes
===================================

The intra mode search unit (``ims``) ranks VVC intra candidates for every CU
of a 128x128 CTU ahead of the RDO stage. Four identical hardened partitions
(``ims_part``) share the candidates of each CU, and the top ingests luma,
schedules CUs, derives MPMs and merges the rankings.

.. toctree::
   :maxdepth: 2

   specification
   schedule
   interface
   floorplan
   flow_setup
   integration
   design_review
