wire-estimate-1
===============

Placement buffers the top's long nets by the platform's estimate for signal wires, 32 ohm/um, while the band's long nets run on M4 to M7 at 12 to 20 ohm/um. With the estimate taken from M4 and M5 (a trial on the flow of 0cd2029's parent), global placement's repair added 16,463 buffers against 13,577, and detailed placement ended with 55,315 cells against 52,167, although its worst slack improved from -186 to -96 ps. The estimate was left as the platform gives it, and the cause of the growth was not found.
