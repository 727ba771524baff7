Lane count
==========

The first full-size synthesis and placement (run 1, six lanes) gave 92,118
synthesised and 103,386 placed cells, against the 85,000 placed instances of
the requirements. We then placed one RTL at three lane counts (run 2)::

  LANES  synthesis  placed    worst setup
  3      73,982     84,280    -504.3 ps
  4      79,785     90,485    -505.9 ps
  6      92,024     103,500   -531.5 ps

A lane costs about 6,000 synthesised and 6,200 placed cells. Three lanes come
nearest to 85,000, so ``LANES`` was set to 3 and the test cases were generated
again for three lanes. Taps add another 13,500 instances at every size, because
the rows of the pin channels and the gaps between the macro pairs each get
their own.

Slack was not judged here: synthesis missed the clock by about 300 ps on a few
paths and therefore relaxed the whole clock, so every count comes from a
netlist that was not yet built for 680 ps. Later pipelining for timing raised
the placed count to 94,219 at run 6.
