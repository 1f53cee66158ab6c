# Unit sizes of release 2.4 against release 2.0

`make unit-size UNIT_BASE=042a5e1 UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.4.rst`
on a clean clone of b1077c1 (299 s beside the two release runs). The method
is that of `runs/unit-size-2.1.md`, and the generated table is
`doc/unit_size_2.4.rst`. Every unit stays within a tenth of its release 2.0
size, and the script ended with "every unit within 10 % of the base".

| Unit                          | 042a5e1 LUT-eq. | b6c9381 LUT-eq. | b1077c1 LUT-eq. | Size at b1077c1 | Lines changed |
|-------------------------------|-----------------|-----------------|-----------------|-----------------|---------------|
| Link receiver (36)            | 38,903          | 42,405          | 42,662          | +9.7 %          | 756 of 1,965  |
| Hit decoder (36)              | 3,852           | 3,852           | 3,852           | +0.0 %          | 0 of 219      |
| Sorter lane (4)               | 6,211           | 6,372           | 6,357           | +2.4 %          | 109 of 517    |
| Read sequencer and lane merge | 4,429           | 4,637           | 4,709           | +6.3 %          | 627 of 1,796  |
| Fiber cluster filter (2)      | 2,408           | 2,402           | 2,405           | -0.1 %          | 64 of 608     |
| Output framer and transmitter | 1,874           | 1,851           | 1,852           | -1.2 %          | 13 of 1,240   |
| Run control and timestamp     | 893             | 943             | 947             | +6.0 %          | 188 of 1,037  |
| Register bus and monitoring   | 5,507           | 5,375           | 5,513           | +0.1 %          | 347 of 2,261  |

The link receiver grows by 257 LUT-equivalents over 36 links, which are the
reset terms on the registered link events, the counter engine and the
domain register decode, and the input FIFOs' write hold. It is now 0.3 %
below its bound of a tenth. The read sequencer and merge grow by the sort
event, flush and pop terms (+72), the register bus by the bus targets'
answer terms and the histogram tap (+138), which were not split further. The lines changed against release 2.0 are recorded,
not bounded.
