chest
=====

The sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat ASAP7
block at 1.41 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   area_recovery
   checks
