Celestar-ACQ
============

.. toctree::
   :maxdepth: 2

   plan
   interface
   partition
   integration
   design_review
