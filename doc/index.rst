Midzorwave-SVR
==============

Midzorwave-SVR is a Stokes-vector subcarrier receiver in ASAP7 at 1.0625 GHz.
It splits the three Stokes components into eight Nyquist subcarriers and
equalizes each with an adaptive 3x3 MIMO FIR.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   closure
   design_review
