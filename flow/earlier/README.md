# Earlier ECO stages of the top

These are the top's ECO scripts of the flow at commit 8f54a20, which
built top run 13 (top run 9's routed layout after two ECO rounds of
`rme_top.eco.tcl` and the last-fix stage `rme_top.fix.tcl`). They run
only with the `flow/flow.mk` of that commit, from a checkout of it. The
present flow neither builds nor reads them, and CI does not run them.
