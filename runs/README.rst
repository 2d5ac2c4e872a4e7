Runs
====

Each row is one run of the flow, and the record named in its first column
tells what it decided. The slack of a synthesis run is the synthesis tool's
estimate of the layout at 960 MHz. It has no TNS or hold of its own, and the
SRAMs are timed by their typical-only views, so every synthesis figure is an
estimate. Areas are standard cells plus macros.

========================= ============= ========= ======== ======== ========= ======== === =============
Record                    Level         Stage     WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (um2)
========================= ============= ========= ======== ======== ========= ======== === =============
``synth_mcf_top_1.rst``   ``mcf_top``   synthesis +5       n/a      n/a       n/a      n/a 2,289 + 344
``synth_mcf_cache_1.rst`` ``mcf_cache`` synthesis +3       n/a      n/a       n/a      n/a 4,628 + 5,887
========================= ============= ========= ======== ======== ========= ======== === =============
