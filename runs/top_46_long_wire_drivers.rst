===============================================================================
Top runs 46 to 49: oduc_rx_ready margin in the flow, long-wire drivers kept
===============================================================================

1. Changes
==========

Top run 46 laid out the top again from the floorplan with two changes after
top run 45:

- The flow reads ``constraints/hochtor_ohp_flow.sdc`` after the functional
  constraints, which times oduc_rx_ready at 545 ps instead of its 445 ps
  budget, so that placement and every repair keep the 100 ps that flat
  timing must show on its paths.
- The routed hold repair gets ``-setup_margin 30``, the aim of the routed
  setup repair before it.

Top runs 47, 48 and 49 routed top run 46's global route again, each with one
change to the routed hold stage, as given below.

2. Results
==========

Every run closed its first detailed route and every later route with no
violation, on 6,551 tracks of global-route overflow. Before the hold stage
each had +45.5 ps of setup and -56.4 ps of hold in the flow's timing.

======  =============================================  ==============  =============  ==============
Run     Hold stage                                     Setup after     Hold after     Final report,
                                                       hold (flow)     hold (flow)    setup at SS
======  =============================================  ==============  =============  ==============
46      setup margin 30 ps                             -36.63 ps       +1.98 ps       -37.9 ps
47      also no cell sized down (-skip_size_down)      -36.63 ps       +1.98 ps       -37.9 ps
48      drivers of nets over 40 um keep their size     -35.97 ps       +2.27 ps       -37.3 ps
        through the hold repairs
49      the same through the stage's slew repair too   +27.08 ps       +2.86 ps       +10.6 ps
======  =============================================  ==============  =============  ==============

The ends that failed in runs 46 to 48 were the write data inputs of the
deskew memories of slices 1 and 2. Placement put those slices' input
registers beside their lanes, about 190 um from the memory, and a BUFx5
drove that wire with +358 ps of setup before the hold stage. The stage's
slew repair, which runs between its two hold repairs for the nets that
they changed, sized that BUFx5 into an HB1xp67 and then buffered the wire
behind it with a BUFx2 and a BUFx3:

::

   load_slew11681/Y (HB1xp67_ASAP7_75t_SL)    79.5 ps
   load_slew15622/Y (BUFx2_ASAP7_75t_R)      194.2 ps   58.0 fF
   load_slew15610/Y (BUFx3_ASAP7_75t_R)      289.6 ps
   ...u_ram_high.u_macro/wdata_in[5]         -37.3 ps   slack

Runs 47 and 48 showed that neither the hold repair's sizing nor its setup
margin caused it. In run 49 the 3,883 drivers of nets whose pins span more
than 40 um keep their size from the first hold repair to the end of the
stage (``HOLD_KEEP_DRIVERS_OVER``), and the stage gave back +27.1 ps.

The worst end of run 49 in the flow's final report is the oduc_tx_valid
path into ``u_tx_dist.oduc_tx_ready`` at +10.6 ps, which carries one delay
cell for its port hold aim; its register is clocked 71 ps before the mean
core_clk arrival at SS that the port budget counts from.
