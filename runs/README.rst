====
Runs
====

Each run that decided something has a record in this folder. The runs are
listed in the following table, with slow-corner figures in ns and the area of
the standard cells.

====  =======  ======  ===========  ========  ======  ======  ========  =====  ===========
Run   Commit   LANES   Stage        WNS       TNS     Hold    Overflow  DRC    Area (um2)
====  =======  ======  ===========  ========  ======  ======  ========  =====  ===========
01    c07d341  2 / 1   synthesis    -1.50     n/a     n/a     n/a       n/a    682,109
02    c07d341  2       placement    +0.550    0       n/a     n/a       n/a    729,126
03    4debcc4  1       placement    +0.472    0       n/a     n/a       n/a    691,500
====  =======  ======  ===========  ========  ======  ======  ========  =====  ===========

Hold is judged from the clock tree on. The synthesis figures are by ideal
clocks and fan-out wires.
