daisy-rxfe
==========

daisy-rxfe is the interleaved-ADC correction and symbol timing recovery front end of the DVB-S2X
demodulator, built in IHP SG13G2 at 120 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   lanes
   correction
   timing_recovery
   integration
   design_review
