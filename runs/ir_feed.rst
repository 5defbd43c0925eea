Static drop fed at the supply pads
==================================

The drop analysis had fed VDD and VSS at eleven points along each short edge's
pad-ring rails, from y = 327 um to y = 929 um, and at the three north pairs. Each
short edge has one VDD and VSS pair, at y = 557 to 717 um, so that feed treated the
ring's rails between the pair and the other straps as ideal.

The sign-off configuration now feeds each core supply only where its own pads meet
the core grid: the straps of the three north pairs, and on each short edge the
TopMetal2 straps that reach the ring within the pair's width (one VDD strap at
y = 657 um and two VSS straps at y = 587 and 684 um on each edge).

=====================  ===========================  ==========================
Run                    VDD                          VSS
=====================  ===========================  ==========================
Ring-fed, b59980d      2.38 mV (0.198%)             3.60 mV (0.300%)
Pad-fed, b59980d       2.41 mV (0.201%)             3.69 mV (0.308%)
=====================  ===========================  ==========================

Both were made by ``signoff run signoff/decoupage.toml --only ir`` on the layout of
commit b59980d. The worst point lies in the middle of the logic band, at
(2,706, 551) um on both rails, 2.4 mm from any short edge, so the short edges'
feed moves it little. The limit is 36 mV for each rail. The release figures are in
the README.

The drop along the ring's rails, which the analysis leaves out, is estimated by hand
in the integration notes under Supplies. In the ring-fed run the five VSS straps
south of the east pair drew 3.0 mA and the four north of it 3.3 mA, which over the
ring's 0.74 mOhm/um give about 0.3 mV at the farthest strap on each side.

Not analysed: IOVDD and IOVSS, which feed no logic cell or macro, and the pads'
own current.
