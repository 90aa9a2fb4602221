First synthesis and the number of vertex lanes
==============================================

The first synthesis of the whole RTL (commit ``b36e49b``) was run at 8 and
at 6 vertex lanes with the project's synthesis script, the functional
constraints and the slow-corner libraries, to set ``VERTEX_LANES`` nearest
the planned 48,000 cells. The parameter was overridden on the command line
for the 6-lane run only.

=====  ======  =========  ===============  ================  ==========
Lanes  Cells   Registers  Cell area (um2)  Worst slack (ps)  SLVT share
=====  ======  =========  ===============  ================  ==========
8      57,101  15,743     17,929           -590              6.1%
6      53,206  15,101     17,312           -739              5.1%
=====  ======  =========  ===============  ================  ==========

Six lanes come nearest 48,000, so ``VERTEX_LANES`` is 6 from here on. Seven
lanes were not run, since they lie between the two. Both counts are well
over the plan's estimate, mostly in the header parser (6,900 cells against
2,500, for its eight-entry cluster table), the offset network and the
reorder buffer, and in 15,000 registers against about 11,000.

The slacks are the synthesis tool's own estimate, with ideal clocks and
wires sized by fan-out, before any repair. The worst paths at 6 lanes run
into the index engine's registered limits (``bank_limit``) from its section
walker, through an unbuffered net of fan-out 73 (486 ps) and a chain of
full adders, about 1.6 ns in all. The reorder buffer's ``tag_busy`` update
from ``current_slot`` is next at 8 lanes. Placement with repair will give
the figure that counts; the limit computation will need a pipeline stage
in the RTL whatever repair does.
