Baluster-TCF
============

Baluster-TCF is a 16-channel timing-capture chip in IHP SG13G2. It captures
each channel at 200 MS/s, removes the channel's calibrated skew, flags short
pulses and stores a timestamped record for every instant at which a channel
changes.

.. toctree::
   :maxdepth: 2

   plan
   interface
   registers
   pinout
   integration
   design_review
