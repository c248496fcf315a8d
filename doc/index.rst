Stack virtualization unit
=========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   control
   test_plan
   design_review
