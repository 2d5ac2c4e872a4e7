Runs
====

Each row is one run of the flow, and the record named in its first column
tells what it decided. Slack is setup at 960 MHz and the slow corner. The
slack of a synthesis run is the synthesis tool's estimate of the layout, with
no TNS or hold of its own. A placement run is timed with ideal clocks and
placement wire estimates, and its hold is at the slow corner before any hold
repair. The SRAMs are timed by their typical-only views and the top by its
partitions' abstracts, so every figure here is an estimate. Overflow is that
of a global route of the placed level. Areas are standard cells plus SRAM
macros, without the partitions at the top. A final row is the router's own
timing of the routed level, and a sign-off row the sign-off command's, with
hold the worst of both modes and corners and DRC the deck's judged markers.

==========================  =======  =========================  =========  ========  ========  =========  ========  ======  =============
Record                      Commit   Level                      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)
==========================  =======  =========================  =========  ========  ========  =========  ========  ======  =============
``synth_mcf_top_1.rst``     a975726  ``mcf_top``                synthesis  +5        n/a       n/a        n/a       n/a     2,289 + 344
``synth_mcf_cache_1.rst``   a975726  ``mcf_cache``              synthesis  +3        n/a       n/a        n/a       n/a     4,628 + 5,887
``synth_mcf_filter_1.rst``  267df4a  ``mcf_filter``             synthesis  +2        n/a       n/a        n/a       n/a     2,064
``synth_columns.rst``       267df4a  ``mcf_filter``, 3 columns  synthesis  0         n/a       n/a        n/a       n/a     1,572
``synth_columns.rst``       267df4a  ``mcf_filter``, 5 columns  synthesis  0         n/a       n/a        n/a       n/a     2,560
``synth_columns.rst``       267df4a  ``mcf_top``, 3 columns     synthesis  +5        n/a       n/a        n/a       n/a     2,119 + 344
``synth_columns.rst``       267df4a  ``mcf_top``, 5 columns     synthesis  +3        n/a       n/a        n/a       n/a     2,497 + 344
``place_1.rst``             267df4a  ``mcf_cache``              placement  +57       0         not run    0         n/a     5,121 + 6,071
``place_1.rst``             267df4a  ``mcf_filter``             placement  -39       -885      not run    not run   n/a     2,294
``place_1.rst``             267df4a  ``mcf_top``                placement  -324      -4,692    not run    not run   n/a     3,236 + 351
``place_2.rst``             5358b4a  ``mcf_top``                placement  -125      -968      +3         0         n/a     3,196 + 351
``place_2.rst``             76706df  ``mcf_cache``              placement  +93       0         -1         0         n/a     5,198 + 6,071
``place_2.rst``             76706df  ``mcf_filter``             placement  +31       0         -7         0         n/a     2,346
``place_2.rst``             76706df  ``mcf_top``                placement  +71       0         -1         0         n/a     3,170 + 351
``ci_1.rst``                fec2649  ``mcf_cache``              placement  +86       0         +19        not run   n/a     5,541 + 6,071
``place_3.rst``             d60ccd7  ``mcf_cache``              placement  +85       0         -2         0         n/a     5,584 + 6,071
``place_3.rst``             d60ccd7  ``mcf_top``                placement  +67       0         +1         0         n/a     3,196 + 351
``place_3.rst``             d1e24b8  ``mcf_cache``              placement  +102      0         -1         0         n/a     5,661 + 6,071
``place_3.rst``             d1e24b8  ``mcf_top``                placement  +84       0         +4         0         n/a     3,194 + 351
``place_4.rst``             17548a6  ``mcf_cache``              placement  +92       0         -1         0         n/a     5,687 + 6,071
``place_4.rst``             17548a6  ``mcf_filter``             placement  +31       0         -7         0         n/a     2,346
``place_4.rst``             17548a6  ``mcf_top``                placement  +88       0         +5         0         n/a     3,215 + 351
``place_5.rst``             f174823  ``mcf_cache``              placement  +93       0         -2         0         n/a     5,672 + 6,071
``place_5.rst``             f174823  ``mcf_filter``             placement  +31       0         -7         0         n/a     2,346
``place_5.rst``             f174823  ``mcf_top``                placement  +75       0         0          0         n/a     3,197 + 351
``ci_2.rst``                4a3902a  ``mcf_cache``              placement  +93       0         -2         not run   n/a     5,672 + 6,071
``route_1.rst``             0f45aee  ``mcf_cache``              final      +34       0         +10        0         0       6,623 + 6,071
``route_1.rst``             0f45aee  ``mcf_filter``             final      +37       0         +12        0         0       2,584
``route_top_1.rst``         4f3f2b3  ``mcf_top``                final      +36       0         +8         0         0       n/a
``signoff_1.rst``           07f4243  ``mcf_filter``             sign-off   +66       0         +9         0         0       2,507
``signoff_1.rst``           1ecbe08  ``mcf_cache``              sign-off   +97       0         +6         0         0       5,889 + 6,071
``signoff_1.rst``           1ecbe08  ``mcf_top``                sign-off   +44       0         +6         0         5e3     3,660 + 351
``signoff_2.rst``           f2a235c  ``mcf_cache``              sign-off   +97       0         +6         0         0       5,889 + 6,071
``signoff_2.rst``           f2a235c  ``mcf_filter``             sign-off   +60       0         +9         0         0       2,515
``signoff_2.rst``           f2a235c  ``mcf_top``                sign-off   +46       0         +10        0         5,874   3,844 + 351
``eco_1.rst``               2fa95ed  ``mcf_cache``, 1.0 GHz     sign-off   +81       0         +6         0         0       5,889 + 6,071
``eco_1.rst``               2fa95ed  ``mcf_filter``, 1.0 GHz    sign-off   +18       0         +9         0         0       2,515
``eco_1.rst``               2fa95ed  ``mcf_top``, 1.0 GHz       sign-off   +11       0         +10        0         5,874   3,845 + 351
``signoff_3.rst``           e4dcaec  ``mcf_cache``              sign-off   +94       0         +7         0         0       5,887 + 6,071
``signoff_3.rst``           e4dcaec  ``mcf_filter``             sign-off   +60       0         +9         0         0       2,515
``signoff_3.rst``           e4dcaec  ``mcf_top``                sign-off   +53       0         +12        0         0       3,881 + 351
``eco_2.rst``               e4dcaec  ``mcf_cache``, 1.0 GHz     sign-off   +78       0         +7         0         0       5,887 + 6,071
``eco_2.rst``               e4dcaec  ``mcf_filter``, 1.0 GHz    sign-off   +18       0         +9         0         0       2,515
``eco_2.rst``               e4dcaec  ``mcf_top``, 1.0 GHz       sign-off   +26       0         +12        0         0       3,881 + 351
``release_1.rst``           2237c85  ``mcf_cache``              sign-off   +94       0         +7         0         0       5,887 + 6,071
``release_1.rst``           2237c85  ``mcf_filter``             sign-off   +60       0         +9         0         0       2,515
``release_1.rst``           2237c85  ``mcf_top``                sign-off   +53       0         +12        0         0       3,881 + 351
``release_1.rst``           2237c85  ``mcf_cache``, 1.0 GHz     sign-off   +78       0         +7         0         0       5,887 + 6,071
``release_1.rst``           2237c85  ``mcf_filter``, 1.0 GHz    sign-off   +18       0         +9         0         0       2,515
``release_1.rst``           2237c85  ``mcf_top``, 1.0 GHz       sign-off   +26       0         +12        0         0       3,881 + 351
``release_1_0.rst``         3618377  ``mcf_cache``              sign-off   +94       0         +7         0         0       5,887 + 6,071
``release_1_0.rst``         3618377  ``mcf_filter``             sign-off   +60       0         +9         0         0       2,515
``release_1_0.rst``         3618377  ``mcf_top``                sign-off   +53       0         +12        0         0       3,881 + 351
``release_1_0.rst``         3618377  ``mcf_cache``, 1.0 GHz     sign-off   +78       0         +7         0         0       5,887 + 6,071
``release_1_0.rst``         3618377  ``mcf_filter``, 1.0 GHz    sign-off   +18       0         +9         0         0       2,515
``release_1_0.rst``         3618377  ``mcf_top``, 1.0 GHz       sign-off   +26       0         +12        0         0       3,881 + 351
``spares_1.rst``            9f575dc  ``mcf_cache``              sign-off   +94       0         +7         0         0       5,913 + 6,071
``spares_1.rst``            9f575dc  ``mcf_filter``             sign-off   +60       0         +9         0         0       2,522
``spares_1.rst``            63df52d  ``mcf_top``                sign-off   +53       0         +12        0         0       3,897 + 351
``spares_1.rst``            63df52d  first-error top            sign-off   +53       0         +12        0         0       3,897 + 351
``spares_1.rst``            9f575dc  ``mcf_cache``, 1.0 GHz     sign-off   +78       0         +7         0         0       5,913 + 6,071
``spares_1.rst``            9f575dc  ``mcf_filter``, 1.0 GHz    sign-off   +18       0         +9         0         0       2,522
``spares_1.rst``            aa88539  ``mcf_top``, 1.0 GHz       sign-off   +26       0         +12        0         0       3,897 + 351
``spares_1.rst``            743ceea  first-error top, 1.0 GHz   sign-off   +26       0         +12        0         0       3,897 + 351
``release_1_1.rst``         3d057f3  ``mcf_cache``              sign-off   +94       0         +7         0         0       5,913 + 6,071
``release_1_1.rst``         3d057f3  ``mcf_filter``             sign-off   +60       0         +9         0         0       2,522
``release_1_1.rst``         3d057f3  ``mcf_top``                sign-off   +53       0         +12        0         0       3,897 + 351
``release_1_1.rst``         3d057f3  first-error top            sign-off   +53       0         +12        0         0       3,897 + 351
``release_1_1.rst``         3d057f3  ``mcf_cache``, 1.0 GHz     sign-off   +78       0         +7         0         0       5,913 + 6,071
``release_1_1.rst``         3d057f3  ``mcf_filter``, 1.0 GHz    sign-off   +18       0         +9         0         0       2,522
``release_1_1.rst``         3d057f3  ``mcf_top``, 1.0 GHz       sign-off   +26       0         +12        0         0       3,897 + 351
``release_1_1.rst``         3d057f3  first-error top, 1.0 GHz   sign-off   +26       0         +12        0         0       3,897 + 351
``hold_buffers_2.rst``      b7a97da  ``mcf_cache``              sign-off   +87       0         +9         0         0       5,801 + 6,071
``hold_buffers_2.rst``      b7a97da  ``mcf_filter``             sign-off   +62       0         +10        0         0       2,454
``hold_buffers_2.rst``      b7a97da  ``mcf_top``                sign-off   +49       0         +8         0         0       3,498 + 351
``hold_buffers_2.rst``      b7a97da  first-error top            sign-off   +50       0         +8         0         0       3,498 + 351
``hold_buffers_2.rst``      b7a97da  ``mcf_cache``, 1.0 GHz     sign-off   +75       0         +9         0         0       5,801 + 6,071
``hold_buffers_2.rst``      b7a97da  ``mcf_filter``, 1.0 GHz    sign-off   +39       0         +10        0         0       2,454
``hold_buffers_2.rst``      b7a97da  ``mcf_top``, 1.0 GHz       sign-off   +24       0         +8         0         0       3,498 + 351
``hold_buffers_2.rst``      b7a97da  first-error top, 1.0 GHz   sign-off   +25       0         +8         0         0       3,498 + 351
``release_1_2.rst``         3a35ea0  ``mcf_cache``              sign-off   +87       0         +9         0         0       5,801 + 6,071
``release_1_2.rst``         3a35ea0  ``mcf_filter``             sign-off   +62       0         +10        0         0       2,454
``release_1_2.rst``         3a35ea0  ``mcf_top``                sign-off   +49       0         +8         0         0       3,498 + 351
``release_1_2.rst``         3a35ea0  first-error top            sign-off   +50       0         +8         0         0       3,498 + 351
``release_1_2.rst``         3a35ea0  ``mcf_cache``, 1.0 GHz     sign-off   +75       0         +9         0         0       5,801 + 6,071
``release_1_2.rst``         3a35ea0  ``mcf_filter``, 1.0 GHz    sign-off   +39       0         +10        0         0       2,454
``release_1_2.rst``         3a35ea0  ``mcf_top``, 1.0 GHz       sign-off   +24       0         +8         0         0       3,498 + 351
``release_1_2.rst``         3a35ea0  first-error top, 1.0 GHz   sign-off   +25       0         +8         0         0       3,498 + 351
``register_port_1.rst``     70fcdbf  ``mcf_cache``              sign-off   +87       0         +9         0         0       5,801 + 6,071
``register_port_1.rst``     70fcdbf  ``mcf_filter``             sign-off   +62       0         +10        0         0       2,454
``register_port_1.rst``     70fcdbf  ``mcf_top``                sign-off   +69       0         +12        0         0       3,608 + 351
``register_port_1.rst``     9edc5f8  first-error top            sign-off   +68       0         +12        0         0       3,608 + 351
``register_port_1.rst``     70fcdbf  ``mcf_cache``, 1.0 GHz     sign-off   +75       0         +9         0         0       5,801 + 6,071
``register_port_1.rst``     70fcdbf  ``mcf_filter``, 1.0 GHz    sign-off   +39       0         +10        0         0       2,454
``register_port_1.rst``     70fcdbf  ``mcf_top``, 1.0 GHz       sign-off   +27       0         +12        0         0       3,608 + 351
``register_port_1.rst``     9edc5f8  first-error top, 1.0 GHz   sign-off   +26       0         +12        0         0       3,608 + 351
``port_skew_1.rst``         3c73339  ``mcf_cache``              sign-off   +87       0         +9         0         0       5,801 + 6,071
``port_skew_1.rst``         3c73339  ``mcf_filter``             sign-off   +62       0         +10        0         0       2,454
``port_skew_1.rst``         3c73339  ``mcf_top``                sign-off   +53       0         +9         0         0       3,469 + 351
``port_skew_1.rst``         3c73339  first-error top            sign-off   +52       0         +9         0         0       3,469 + 351
``port_skew_1.rst``         3c73339  ``mcf_cache``, 1.0 GHz     sign-off   +75       0         +9         0         0       5,801 + 6,071
``port_skew_1.rst``         3c73339  ``mcf_filter``, 1.0 GHz    sign-off   +39       0         +10        0         0       2,454
``port_skew_1.rst``         3c73339  ``mcf_top``, 1.0 GHz       sign-off   +32       0         +9         0         0       3,469 + 351
``port_skew_1.rst``         3c73339  first-error top, 1.0 GHz   sign-off   +32       0         +9         0         0       3,469 + 351
==========================  =======  =========================  =========  ========  ========  =========  ========  ======  =============
