Stack virtualization unit
=========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   control
   protocol_models
   test_plan
   own_checks
   results
   design_review
