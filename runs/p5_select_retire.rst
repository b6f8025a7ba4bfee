Grant-driven valid clear, p5
============================

p5 placed commit ec71d17, in which the backlog's valid bit clears a cycle
after the grant and the oldest-ready select runs twice from registered
inputs, so that the probe for the oldest ready entry meets the select's
result only at the grant register.

.. csv-table::
   :header: Figure, p4, p5

   Cells after synthesis, "109,912", "113,426"
   Cells after placement, "111,862", "115,861"
   Core, 228.960 x 324.000 um, 229.824 x 326.160 um
   Utilization at floorplan, 0.529, 0.528
   WNS at placement, -71.0 ps, -32.1 ps
   TNS at placement, -2.26 ns, -0.89 ns

Placed timing now lies within 5% of the period, the bar for the trial
netlist. The worst endpoints are the tag register and the source fields of
a new backlog entry, fed from the registered grant::

   u_sched.dependency.tag_handle_q[1]$_DFF_P_/D   required 932.20  actual 964.27  -32.07 (VIOLATED)
   Startpoint: u_sched.dependency.grant_q[44]$_SDFF_PP0_
   Endpoint: u_sched.dependency.src_x_q[1][207]$_DFFE_PP_
                                  -19.66   slack (VIOLATED)

The valid and grant registers, which limited p4, no longer appear among the
failing endpoints. The select change costs about 3,500 cells. The next
change for timing moves the entry write of a new op off the grant's
fan-out.

.. image:: runs_p5_place.png
   :width: 360
