================================================================================
R01 First synthesis of the tile and the lane count
================================================================================

The tile RTL of commit 6f2fddf was synthesized with the project's synthesis
script at both lane counts, with the three threshold flavours of the slow
corner. The counts are taken before scan insertion and layout.

The cells of each unit at both lane counts are listed below.

==============  ===============  =============
Unit            LANES = 2        LANES = 1
==============  ===============  =============
Lane 0          10,388           11,249
Lane 1          10,136           --
Store           4,875            3,482
West            2,801            2,877
East            2,848            2,533
Rsqrt           3,034            3,101
Tile top        1,385            1,438
Total           35,475           24,687
Registers       7,041            4,937
==============  ===============  =============

The planned size is about 27,000 cells a tile. One lane comes nearest
(8.6% under), while two lanes are 31% over, so ``LANES`` is set to 1. The
frame is then 128 cycles, the engine accepts one matrix every 128 cycles
(7.68 million a second) and the chip needs four instances to carry two
carriers, as the plan foresees for one lane.

The column store depth follows from the schedule. At one lane tile 0 holds a
column for 318 cycles, so three columns are held at once (four at two
lanes). Registers still exceed the plan's estimate of 2,800 because the store
keeps three columns of 496 bits and each lane pipeline is six stages deep.

Pre-layout worst slack at the slow corner was -69 ps at one lane and -89 ps
at two, spread over the lane's multiply, alignment and normalize stages, with
high-fanout select and shift-amount nets that layout repair is expected to
buffer. The placed figures are in later records.
