Congestion map
==============

The first picture step ran OpenROAD's own global route on the placed DEF of
the scratch netlist, for its congestion heat map. That netlist crowds every
channel, and the route had not finished after 31 minutes on one core, so it
was stopped.

The router's global route in the placement stage already writes its overflowed
gcells (``congestion.rpt``). ``flow/congestion_map.py`` draws them over the
macros and cells, from yellow (one track short) to red (a quarter of the
tracks short), in about 4 s. The router's report lists at most 20,000 gcells,
so the overflow figure in ``runs.csv`` is a lower bound where that count is
reached.
