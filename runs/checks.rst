Project checks seen failing
===========================

Each check in the table was run once on a deliberately bad input and failed. The bad inputs were scratch copies outside the repository; none of
them is left in the tree.

==========================  ===============================================  ===========================================
Check                       Bad input                                        What it printed
==========================  ===============================================  ===========================================
``tests/macro/run.sh``      The kit's fakeram models (OR-write)              24 of 38 checks failed (expected, reported)
``tests/unit/run.sh``       Clock gate without its reset term, hop count     FAIL in the bench of each unit
                            not decremented, BIST element run upwards,
                            queue of 15, prefix-count error, mask ignored
``scripts/xprop``           ``rsp_valid`` reset removed from the RTL         ``lkp_ready`` unknown, FAIL
``scripts/scan``            SE of one flop in chain 5 tied low               1,003 mismatches, FAIL
``scripts/bist``            ``wd_in[5]`` of ``store_c2_h1`` tied low         ``BIST_FAILS`` 0x200, FAIL
``scripts/ir``              Bumps at (125, 75) and (125, 125) removed        shift case VSS 3.34%, FAIL
``scripts/ir``              VDD bumps at (125, 225) and (175, 175) removed   functional VDD 5.24%, FAIL
``scripts/ir``              No database in the build folder                  database not found, FAIL
``scripts/report``          Every cell renamed to its SLVT twin              SLVT share 100%, FAIL
``check_floorplan.tcl``     ``MAX_ROUTING_LAYER`` M8; ``store_c1_h0`` MY     1 miss; 3 misses (pin channel, keep-out)
``check_floorplan.tcl``     ``store_c1_h0`` moved onto ``store_c0_h0``, one  10 misses, among them the overlap, the open
                            flop's VDD pin disconnected (run C database)     VDD pin and both grids (PSM-0069)
``check_floorplan.tcl``     ``tag_b1``'s VDD pin disconnected in a           ``tag_b1.u_macro/VDD`` not on VDD, 1 of
                            global-placement database                        16,310 supply pins open, FAIL
                            (``CHECK_STAGE=global``)
``check_floorplan.tcl``     Outline with 12,000 um2 of synthesized cells     start utilization 55.9%, 1 miss, FAIL
``scripts/scan``            Global-route netlist with 30 scan ports          each shorted port named, FAIL
                            shorted across their buffers
``scripts/bist``            The same netlist                                 STATUS unknown, polling stopped, FAIL
``scripts/xprop``           The same netlist                                 response data and opcode unknown, FAIL
``flow/views.tcl``          The global-route database (no wires)             no parasitics extracted, FLW-0072
``check_model.tcl``         ``lkp_qpn[3]`` setup moved 25 ps in the model     1 miss, -271.37 against -296.37 ps, FAIL
``check_model.tcl``         That pin's hold arc removed                      2 figures missing from the model, FAIL
``check_model.tcl``         One value cut from a table                       6 values for 7 index points, FAIL
``check_model.tcl``         Run F's slow model (timed without wires)         6,348 of 6,356 figures off, FAIL
``check_gds.py``            One box added to ``fakeram7_256x32``             not empty, FAIL
``test=workload`` rates     Install waiting 12 cycles after the last one     15.0 fill bits per cycle against 18.3, FAIL
``test=core_reset`` muxes   Each of the five muxes without its shift clock,  every one of the ten runs failed
                            or passing ``core_clk`` in test mode
``test=miss`` saturation    A fill-beat counter that wraps                   4 read where 0xFFFF was expected, FAIL
``test=bist`` fault         A BIST that reports the wrong macro bit          ``BIST_FAILS`` 0x400 against 0x200, FAIL
``scripts/xprop``           ``host_wr_valid`` tied to X in the RTL           unknown in 498 of 498 checked cycles, FAIL
``make model``              Stage-1 hold of the installing QPN removed       ``every log entry has its fill`` violated
``make model``              Partner tag from the stale read                  ``every valid way has a tag`` violated
``make model``              Fill request not waiting for the spill           ``fill read overtakes a spill`` violated
``flow/eco.tcl``            One buffer added after the swaps, run N's        cell count 231,538 to 231,539, FLW-0090
                            routed database
``flow/eco.tcl``            One ``NAND2x1`` swapped to a ``NOR2x1``          ``_075872_`` not a threshold twin, FLW-0091
``flow/eco.tcl``            ``extract_parasitics`` in the ECO's session      0 router patches against 170,751, FLW-0093
                            before it writes
``flow/eco.tcl``            One line added to the slew report that the       1 slew violation listed against 0
                            timer does not count, run Q's routed database    counted, FLW-0083
``flow/scan_swap.tcl``      The scan enable tree built with the ``SE`` pin   one cell not reached from ``scan_en``,
                            of one log entry flop left open                  FLW-0033
==========================  ===============================================  ===========================================

The testbench was run against a behavioural stand-in of the design with 79
faults that a plusarg switches on, and every fault made at least one run fail
while the clean stand-in passed. The mutant check of the sign-off command
measures the same on the RTL itself (27 of 30 and 18 of 20 caught).

The post-route ECO's stop after a router error (FLW-88) fired on its first run
on a routed database, run M's: the router's command, braced with ``{*}`` inside
the argument to ``tee``, could not be read as a list, and the stage stopped
before routing with the Tcl message. The ECO no longer routes (the record of run
M, section Post-route ECO on the routed block), so that check and the retry on
DRT-1231 (FLW-89) have left the script. Its guards that no cell was added
(FLW-90), that every changed cell kept its function and width (FLW-91) and
that the database keeps the router's patches (FLW-93) fired on scratch copies
of the script run on run N's routed database and SPEF, with the swap loops
left out and one fault put in each (the rows above); none of them wrote a
database. The guard on nets that lost their wires (FLW-92) fired on the fourth
run of the stage on run M.
