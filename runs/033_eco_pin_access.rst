Run 033: the ECO's stop on pins without access, on run 032's database
=====================================================================

Run 032 (``752248b``) stopped in the ECO's incremental detailed route with ``[ERROR DRT-1231] Pin ... does not have access point``, as run 031 had three rounds running. This run takes run 032's routed database and looks at the stop in scratch sessions beside that build, none of them committed. Every session ran at ten threads. What it found went into ``cc86f5a``: each detailed-route attempt of the ECO now runs in a session of its own.

The stop repeats from a saved database
--------------------------------------

The ECO of ``752248b`` was run up to its incremental global route and the database written there (the same repair as run 032's: 523 cells added, 145 resized, 43 swapped to another flavour, 1,338 nets of changed cells and 1,431 nets of their 514 neighbours routed again). A fresh session that read it and ran the ECO's ``detailed_route`` stopped where run 032's first round had stopped, at 60% of the first iteration, with 7,383 violations::

    [ERROR DRT-1231] Pin u_ingress.g_body\[3\].body_high\[73\]_reg/SE does not have access point

So the stop does not depend on the session that made the repair, and a route can be tried again from that database without the repair, which takes about four minutes. The router's pin access on that database took 3 minutes and the first iteration about 7 minutes to the stop.

The pin
-------

``body_high[73]_reg`` is an ``SDFHx1_ASAP7_75t_R`` in orientation R180 at (127.548, 130.410) um. No cell within 3 um of it was changed by the ECO and none of its nets lost its wiring. (Run 032's record said that its signal nets were among those routed again; the saved database shows that they were not.) Its scan-enable pin is two M1 pieces at the ends of the cell joined by an M2 bar inside the cell. The router's preferred access point lies on the right-hand M1 piece, at (128.673, 130.563) um. Its scan-enable net (58 pins) reaches the pin from the detailed route by two VIA23 onto the M2 bar, at x = 127.701 and 128.313 um, and one of them lies in another global-routing cell (570 nm) than the access point. The data pin of run 032's second round, ``g_lane[0].u_lane.build_target_bytes[10]_reg/D`` (MX), is reached by a VIA12 at x = 100.575 um. Its preferred access point is on M2 at x = 100.917 um, and again a cell boundary lies between the two.

The router gives each pin only those of its cell's access points that lie inside the routing window, and it stops when none do. A window that holds the net's wire at the pin but none of the pin's access points therefore stops it. The router's own state was not read, so this reading of the stop is not proven.

Tried and not kept
------------------

- ``detailed_route -min_access_points 8``: 26,543 access points generated against 21,895, and 13,529 valid via access points against 12,342. It stopped on the same pin at the same point.
- ``pin_access`` on the saved database: the preferred access points of the five pins of runs 031 and 032 came out as the detailed route had left them. The ECO's pin access does not move them.
- A list of the routed nets whose wiring reaches a pin in a global-routing cell that holds none of the pin's preferred access points, meant to be routed again before the ECO's route. It took 14 s on run 032's routed database, flagged 44,460 landings on 23,908 nets and missed ``body_high[73]_reg/SE``, so the preferred access points do not predict the stop.
- A second ``detailed_route`` in the same session after catching the error, with the listed cell's nets routed again on incremental guides. The first attempt stopped after 638 s, as above. The second read the log's pin correctly but started with 17,099 violations at 30% of its first iteration against 4,226 in the first attempt, so it builds on the router's state from the first attempt. It was stopped, since a clean run needed the memory. This is why each attempt now runs in a session of its own.

Kept
----

A fresh session on the saved database that first routes the listed cells' nets again on incremental guides was tried up to its detailed route: with the two pins of run 032 listed, their cells' ten nets lost their wiring and the incremental global route completed. The ECO (``cc86f5a``) now writes ``route/eco_pre.odb`` after its incremental global route and runs ``flow/eco_route.tcl`` as a child session, up to eight times. Each attempt at most eight threads, beside the repair's session of about 5 GB. Each stop's pin goes into ``route/eco_route_pins.txt``, and its cell's nets are routed again in the next attempt. Each attempt costs about 3 minutes of pin access and the route up to its stop, in place of the whole ECO of about 20 to 25 minutes in make's rounds. Make's rounds stay as the outer fallback and now list every pin that the stage's log names. Release 1.1's clean run is the first to use it.
