Scan pins in the layout constraints
===================================

Layout reads the functional constraints with ``scan_en`` and ``scan_mode`` left free, so that the
shift paths get hold repair. In the first placement of the top, those two pins were then timed as
data: ``scan_en`` against every reg_clk flip-flop's scan enable under the 678 ps crossing bound, and
``scan_mode`` into the recovery checks of the reset synchronizers.

::

   worst slack max -593.0
   tns max -4909839.9
   Startpoint: scan_mode (input port clocked by core_clk)  Endpoint: u_core_reset.u_reset_sync.held[1]$_DFF_PP0_ (recovery check)
   Startpoint: scan_en (input port clocked by core_clk)    Endpoint: u_reg_chain.ret_west_rdata[7]$_DFF_P_

Both pins are static in every mode that is signed off (0 in ``func``, 1 in ``shift``), so their own
paths carry no requirement. The functional constraints of both levels now cut the paths from the
two pins in the layout branch only; sign-off's modes still hold them by case analysis, and the shift
paths that the free pins open stay timed. The top's placement was not repeated by this run; its
figures belong to the top's own records.
