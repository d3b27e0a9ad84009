Trial change in metal alone
===========================

The trial is a change of the spare-cell tile in metal alone, made on a copy
of the finished tile (``make spare-trial``, ``flow/spare/trial.tcl``) to
show the method that the specification gives (Spare-cell base). It does
not ship and changes no released file.

The change
----------

Group 08's NOR2 takes net ``_07408_`` (driver ``_21238_``, 12.4 um away)
on input A, with B left on the tie net, and the group's INV drives two of
the net's three loads, ``_21240_/B2`` and ``_21240_/B3``, so the function
stays the same. The group's flop goes onto chain 1 between two registers of
window list 1 that share a scan enable net. The script lists the pairs of
chain neighbours of one branch within 12 um of the flop, connects each in
turn, times both new hops for hold at FF on placement estimates and takes
the first pair that keeps 10 ps on both::

    trial: 43 neighbour pairs of one branch within 12.0 um of spare_g08_sdfh_1
    trial: u_window_lists.g_list\[1\].held\[41\]$_SDFFE_PP0P_ u_window_lists.g_list\[1\].held\[73\]$_SDFFE_PP0P_    2.48      17.1      12.3
    trial: spare_g08_sdfh_1 goes between ... on clknet_leaf_2__03231_ (u_window_lists.g_list\[1\].u_clock_gate.u_icg)
    trial: 8 nets touched, 5 of them with wires taken off: _01322_, _07408_, clknet_leaf_2__03231_, net3517, ...

The incremental route took the wires off the five nets whose pins moved,
routed them and the three new ones, and ended with no violation. No other
net's wiring changed (the two DEFs were compared).

Timing
------

The new paths, on parasitics extracted as for the hand-off set
(``build/dms_tile_spare_trial/timing.rpt``)::

    func   ss    setup  spare_g08_inv_1/Y                733.5  u_merge.bank[604]$_SDFFE_PP0P_/QN -> u_merge.bank[388]$_SDFFE_PP0P_/D
    func   ff    hold   spare_g08_inv_1/Y                 60.9  u_merge.bank[604]$_SDFFE_PP0P_/QN -> u_merge.bank[388]$_SDFFE_PP0P_/D
    func   ff    hold   spare_g08_sdfh_1/SI               16.4  u_window_lists.g_list[1].held[41]$_SDFFE_PP0P_/QN -> spare_g08_sdfh_1/SI
    func   ff    hold   spare_g08_sdfh_1/CLK              11.9  spare_g08_sdfh_1/QN -> u_window_lists.g_list[1].held[73]$_SDFFE_PP0P_/SI
    shift  ff    hold   spare_g08_sdfh_1/SI               16.4  u_window_lists.g_list[1].held[41]$_SDFFE_PP0P_/QN -> spare_g08_sdfh_1/SI
    shift  ff    hold   spare_g08_sdfh_1/CLK              11.9  spare_g08_sdfh_1/QN -> u_window_lists.g_list[1].held[73]$_SDFFE_PP0P_/SI

Timed at SS on the base and on the trial with the same script, the two
moved loads lost 57.6 ps of setup slack and the load left on the driver
7.1 ps::

    base   _21240_/B2   arr_r   292.02  slack   771.59      _21731_/A3  slack   782.65
    trial  _21240_/B2   arr_r   354.90  slack   711.46      _21731_/A3  slack   775.60

That is the reach of two spare gates in a row with 12.4 um of wire. The
calculation behind the specification's reach of 60 ps for one NAND2xp5 14
um from its net gives 20.6 ps for an INVx2 at that load, and the trial's
INV took 19 to 22 ps.

Sign-off
--------

The trial's configuration (``flow/spare/trial.toml``) keeps ports, pins,
pin order, outline and ``base_layers`` against the finished base tile::

    PASS  placement    4 of 4 items passed, 12 s
    PASS  frozen       5 of 5 items passed, 44 s
    PASS  slack        30 of 30 items passed, 73 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=5220.8 core_area_um2=4911.5 cell_area_um2=2810.1 period_ns=1 setup_slack_ns=0.032387 hold_slack_ns=0.006965

``base_layers`` shows 0 changes, and no cell was added, removed, resized or
moved. The tile's worst slacks stay the base's, +32.4 ps of setup at SS
and +7.0 ps of hold at FF.

Not checked
-----------

The trial has no RTL patch and no GDS, so no equivalence, DRC, LVS or
antenna check ran on it. Its flop's D input stays on the tie net, so the
register holds no working value. The hold screen ran on placement
estimates, which came within 0.7 ps of the extracted figures on the two
hops.
