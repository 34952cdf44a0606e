Beppu-FBC retiming core
=======================

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   design_review
   verification
   releases
