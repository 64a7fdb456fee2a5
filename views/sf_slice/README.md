# Slice views for CI

The abstract LEF and the SS, TT and FF Liberty views of the hardened slice in
this folder are generated files, copied unchanged by `make slice-views` from
the slice's routed database (flow/lib/abstract.tcl, one OpenROAD session a
corner). CI synthesizes the cluster against them, since only the slice's whole
flow writes them. The cluster's sign-off configuration lists them under
[[rebuilt]], so a full sign-off run fails when they differ from the views just
built.
