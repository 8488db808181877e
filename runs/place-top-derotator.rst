Top placement: the coarse derotator
===================================

Run ``place-top-5``, global placement of the top after the collector and scheduler fixes, SS,
ideal clocks.

The worst path ran from the beat's recoded cosine through all ten derotators into the window
buffer's write register::

  Startpoint: u_input_stage.cosine_digits[1]
  Endpoint:   u_input_stage.write_samples[100]
   185.29  373.62 ^ _59976_/Y (AO32x1_ASAP7_75t_L)
   ...     (fourteen full adders)
  -101.45   slack (VIOLATED)

The recoded digits of one beat fan out to twenty multipliers, and the products, the rounding sum
and the saturation were all in one cycle. We registered the two rounded sums of each sample
ahead of the saturation. Samples now reach the window buffer four edges after the beat is
accepted instead of three. The buffer's space is reserved when a beat is accepted, so its
accounting did not change, and all twelve top bench runs pass from a random start.

=========================  ===============  ==============
Figure                     Before           After
=========================  ===============  ==============
Worst setup slack, SS      -101.45 ps       see the table
Flops added                                 280
=========================  ===============  ==============
