place-03: exceptions lost in the written SDC
============================================

The first complete placement read a worst setup slack of -3,143 ps on a register-port
input::

    Startpoint: rp_req (input port clocked by rp_clk)
    Endpoint: u_regport.cross_request$_SDFF_PN0_
    ...
                           1176.00 1176.00   max_delay
                                   -3143.15   slack (VIOLATED)

Diagnosis. ORFS writes the SDC back after each stage with ``write_sdc``, which drops the
exceptions whose ``-to`` names cells. The crossing bounds in the committed SDC name the
capture flops of the synchronizers and the held request and response words, so the written
copy bounded every path from each clock at 1,176 ps, register-port inputs included. The
same copy also timed the clk paths without the 35 ps setup uncertainty, so their slack read
better than it was.

Fix. After synthesis and floorplan the flow replaces each written copy with
``constraints/func.sdc`` itself, so every later stage reads the committed file. The
register-port and crossing paths then have over 800 ps of slack (place-04).
