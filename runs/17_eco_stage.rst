ECO 1 on the routed base
========================

``make eco1 THREADS=8`` on the routed base of run record 16, with
eco/eco1.patch (the scheduler's tunnel wait, ``ID`` low byte 0x02).

Synthesis of the patched copy gave 41,935 cells against the base's 42,195;
the synthesis rebuilds the whole netlist, so the count says nothing about
the patch. The equivalence checker found 161 of 21,250 compared points
different, and the stage's simulation of both netlists took that to 487
changed registers (326 by simulation alone) and 3 new ones
(``u_frame_scheduler.tunnel_wait[2:0]``):

.. code-block:: text

   eco_diff: 161 points differ; 3 registers added, 0 removed, 487 changed (326 of them by simulation alone), 0 outputs changed
   eco_diff: 3569 cells copied from the new netlist, 11 nets substituted, 211 register pins and outputs reconnected

The forced grant enters the scheduler's grant logic ahead of the round
robin, so every register downstream of lane 0's winner gets a new
next-state function in the resynthesized netlist, and the stage copies
each one's cone: about 3,569 cells against the limit of 150. The stage then
stopped while editing the database:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net axi_araddr[6]

The copied cones read input ports directly, while in the routed base each
input port drives only its buffer beside the pin, and the flow keeps that
net untouched. No ECO 1 database was written, so ECO 2, which starts from
it, did not run, and neither did the two ECO levels' sign-off, the ECO
checks or the ECO revision's hand-off views.

What would meet the limit is a patch written at the netlist level rather
than taken from a whole resynthesis: the wait counter and the forced term
added as new cells, with the forced term spliced into the existing grant
logic at the nets that carry lane 0's eligibility. The stage's net
substitution found only 11 such nets. Not done here.
