Flow gate on the placed quad
============================

1. Finding
----------

``scripts/check_place.tcl`` reads the globally placed quad database and the
functional SDC, and fails on a constraint that matches nothing, an
unconstrained endpoint, a macro that is not fixed inside the core, an open
supply pin or a missing supply grid. Its first run on the placed quad failed:

::

   PASS  constraints match          0 unmatched
   PASS  constrained endpoints      0 unconstrained
   PASS  macros fixed and inside    0 macros, illegal:
   FAIL  supply pins connected      2188 open place2170/VDD place2170/VSS ...
   PASS  supply grid VDD            special wiring present
   PASS  supply grid VSS            special wiring present
   check_place: 1 failed

The 1,094 cells were buffers that timing-driven global placement and the
repair steps added after the power grid had applied its connection rules, so
their VDD and VSS pins stayed open.

2. Fix
------

``flow/common/connect_supplies.tcl`` runs ``global_connect`` after global
placement and after the resize step, and ``flow/common/place_repair.tcl``
runs it after its own repair. ``global_connect`` on the failing database left
no supply pin open.

3. Bad input
------------

A copy of the quad SDC with one added line,
``set_input_delay 10 -clock core_clk [get_ports no_such_port]``, gave:

::

   FAIL  constraints match          1 unmatched {[WARNING STA-0366] port 'no_such_port' not found.}

===========================  ==============  ==============
Item                         Before          After
===========================  ==============  ==============
Open supply pins (quad)      2,188           see run table
Unmatched constraints        0               0
Unconstrained endpoints      0               0
===========================  ==============  ==============
