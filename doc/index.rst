daisy-rxfe
==========

daisy-rxfe is the interleaved-ADC correction and symbol timing recovery front end of the DVB-S2X
demodulator, built in IHP SG13G2 with speed grades of 120 MHz and 135 MHz on one layout.

.. toctree::
   :maxdepth: 2

   specification
   interface
   lanes
   correction
   timing_recovery
   integration
   design_review
