Run refactor-1: the tree and ECO stages after removing repeated code
====================================================================

``duplicates`` listed two repeated blocks in the flow: the seven-line leaf
block of flow/cts.tcl (a new clock net, a ``clkbuf_16`` at the cluster's
centre, the cluster's pins moved onto the net) at its three leaf kinds, and
the filter of slow loads in flow/macro_repeaters.tcl, written out in both
``macro_repeaters`` and ``path_repeaters``. Each is now one procedure,
``leaf_buffer`` and ``slow_loads``; ``path_repeaters`` still leaves out a
load that a repeater of the same session drives. The order of the database
edits and of the loads is unchanged.

How it ran
----------

Both stages ran from the working copy that became this commit, on copies
of route-11's databases in a scratch folder, at route-11's thread counts:

- The tree stage, ``flow/cts.tcl``, on route-11's ``4_place.odb``, 6
  threads, 330 s. Its ``5_cts.odb`` equals route-11's byte for byte
  (``cmp``). Route-11's tree ran at ``eddcf17``, and flow/cts.tcl did not
  change between that commit and this change.
- The ECO stage, ``flow/eco.tcl``, on route-11's ``6_2_route.odb``, 7
  threads, 71 minutes. Its first round's database and its ``7_eco.odb``
  equal route-11's (flow content of ``77eea9d``) byte for byte, and its
  log lines match route-11's but for the paths: the leaf split of the
  first round, 43 and then 1 antenna nets, and in the second round the
  path repeater ``descriptor/macro/eco_path_repeater43704`` at (825.24,
  146.377) um for ``descriptor/read_address_q[6]``. ``macro_repeaters``
  placed no repeater in either run.

Not checked
-----------

The two-lane derivative's stages were not run with the changed scripts.
The later stages (finish, views, sign-off) were not run, since their input
databases are unchanged.
