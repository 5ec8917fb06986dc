Top-level sign-off
==================

1. Run
------

The sign-off command ran whole on the routed top of run ``top_route (4)``
(``signoff run signoff/kudu_llr.toml -j 8``), with the base quad's views and
GDS. Its first pass started while the quad's own sign-off run was being
written again, so power and IR drop stopped on the quad's missing report
and were run again on their own once that report existed
(``--only power,ir,levels``).

2. Result
---------

The items that had finished when this record was written are below.

===========  =======  ==============================================================
Check        Verdict  Note
===========  =======  ==============================================================
lock         pass
design       pass
placement    pass
size         pass     cells inside kudu_quad are not counted
structure    fail     two constant outputs and four unread inputs not yet listed
                      (axi_bresp[0], axi_rresp[0], axi_araddr[1:0],
                      axi_awaddr[1:0]); listed with their reasons since
crossings    pass
bench        pass
equiv        pass
coverage     pass
grid         pass
corners      pass
lvs          pass
routing      pass
macros       pass
power, ir    error    the quad's report was missing during this pass (see above)
===========  =======  ==============================================================

The remaining items (slack, DRC and the rest) were still running.
