Top level, replicas aimed early
===============================

With the replicas aimed 13 ps ahead of clk_swc on the global route, so
that the partitions' inner registers would match too, the routed and
extracted layout read clk_coreN 17 to 28 ps after clk_swc at the pins.
A probe session on the same layout showed why: the global route's
estimate reads the clk_swc path about 55 ps slow and the replicas about
40 ps slow against the extracted wires, and the difference varies by
partition.

Repaired against that estimate, shift-mode hold took 3,917 buffers on the
global route, and hold buffers reached 10.94% of the cell area (limit 10%).
The fast corner read -0.44 ps of hold in the flow's final report.

The replicas are therefore aimed late again (12 ps after clk_swc), because
shift mode holds the core outputs against the test clock's mean, and the
last fit and the last shift-mode hold repair move to the routed layout,
on extracted wires (top_route_05). The register-level match is left to the
partition's own sign-off.
