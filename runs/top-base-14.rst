top-base-14: the top against the first-ECO-round views of lane-base-12
=======================================================================

The top flow from synthesis (``make lane-views-eco VARIANT=base``, ``make top-grt``, then
``make top-final``), eight threads, on the flow of commit ``315c02b`` (the top's default
partition views are now those of the partition's first ECO round, ``views_eco``), beside
``lane-base-12``'s last ECO rounds and its sign-off runs. It is the first top run against views of
``lane-base-12``: abstract, slow, typical and fast models of ``9_eco.odb``, each written in a
session of its own on the flow's extraction of that database. Its scripts are those of
``top-base-13``.

Stages
------

.. list-table:: Setup at SS and hold at SS and FF, 5 % derates, flow's parasitics
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (SS / FF)
     - Top cells
   * - Clock tree and balance
     - -94.7 ps
     - -130.5 / -89.9 ps
     - 29,437
   * - Repair
     - +0.8 ps
     - +22.5 / +10.0 ps
     - 30,608
   * - Global route, before its repair
     - -61.3 ps (TNS -2.11 ns)
     - -22.3 / -76.3 ps (TNS -52.5 ns at FF)
     - 30,608
   * - Global route, after its repair
     - -16.7 ps (TNS -1.82 ns)
     - +9.1 / -7.0 ps
     - 32,583

The balance took the partition's insertion from its slow model (352.7 ps against 348.8 ps of
``lane-base-10``'s views) and converged in three rounds (target 846.5 ps, 102 balance buffers).
The power grid stage spent 24 minutes in its two connectivity checks. The global route's hold
repair at FF took about 40 minutes on 1,341 endpoints, most of them the equalizer inputs that run
straight into the partitions (worst ``u_lane1/rx_soft[24]``, whose hold constraint in the fast
model is 123 ps).

Detailed routing started beside the partition's last ECO round and sign-off runs (up to 25
threads on 15 cores for a while) and ended with no violation after ten passes (8,181, 1,448,
1,089, 113, 46, 24, 11, 1, 1, 0). The ECO's extraction of the filled database then read -33.2 ps
setup at SS, -32.3 ps hold at SS and -54.6 ps hold at FF (TNS -17.0 ns at FF); its repair wrote
``9_eco-repaired.odb`` and its reroute was running when the working session ended. The run has no
final database and no sign-off.
