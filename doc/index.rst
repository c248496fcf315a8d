Stack virtualization unit
=========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
