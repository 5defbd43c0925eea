Lane count at the first synthesis
=================================

The chip was synthesized with ``LANES`` = 2 at commit e886637 (``make synth``),
registers kept by name, at the slow corner with the layout estimate. The
correction lanes were also synthesized alone with 1 and with 2 lanes, in a scratch
run of the same synthesis settings.

==================================  ===========  ===========
Figure                              LANES = 1    LANES = 2
==================================  ===========  ===========
Correction lanes alone, cells       11,277       18,443
Whole chip, standard cells          about        32,556
                                    25,400
Whole chip, without buffers and     about        30,794
ties                                23,600
Rate                                a pair       a pair
                                    every two    every cycle
                                    cycles
==================================  ===========  ===========

The one-lane figures for the whole chip are the two-lane count less the
difference of the lanes alone, so they are estimates. The specification plans
about 32,000 cells in layout and 29,000 from synthesis, so two lanes come nearest,
and ``LANES`` stays at 2. Both lane counts meet the line rate, since even one lane
corrects a row in 1,023 core cycles against 1,056 pixel clocks of input.
