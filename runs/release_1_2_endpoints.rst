Worst endpoints of releases 1.1 and 1.2
=======================================

The tables below were written by ``runs/endpoint_table.py`` from each level's final layout, one corner at a time, and are not edited.
"Router" is the layout tool's own extraction of the final layout, "Closing" the closing check's (OpenROAD's extraction of the final DEF with the kit's via resistance), and "Sign-off" the figure in sign-off's ``sta.tsv``.
Each table lists the 20 endpoints that sign-off finds worst, with their slack in ps, and release 1.1 had no closing check.

Release 1.2
-----------

Release build of 1.2, ``make endpoint-tables`` after its sign-off runs.

``txc_tile``, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, slow corner (ps)

=========================================  ====================  ======  =======  ========
Endpoint                                   Start                 Router  Closing  Sign-off
=========================================  ====================  ======  =======  ========
``u_lane_select.sel_data[78]$_DFF_P_/D``   ``bus_in_data[678]``  12.4    11.6     11.6
``u_lane_select.sel_data[77]$_DFF_P_/D``   ``bus_in_data[352]``  9.6     11.6     11.6
``u_lane_select.sel_data[6]$_DFF_P_/D``    ``bus_in_data[456]``  11.2    11.9     11.9
``u_lane_select.sel_data[10]$_DFF_P_/D``   ``bus_in_data[85]``   11.5    12.6     12.6
``u_lane_select.sel_data[19]$_DFF_P_/D``   ``bus_in_data[69]``   10.2    12.7     12.7
``u_lane_select.sel_data[34]$_DFF_P_/D``   ``bus_in_data[309]``  12.1    12.8     12.7
``u_lane_select.sel_data[14]$_DFF_P_/D``   ``bus_in_data[464]``  11.6    12.8     12.8
``u_lane_select.sel_data[81]$_DFF_P_/D``   ``bus_in_data[331]``  11.6    12.8     12.8
``u_lane_select.sel_data[60]$_DFF_P_/D``   ``bus_in_data[660]``  11.9    12.8     12.8
``u_lane_select.sel_data[28]$_DFF_P_/D``   ``bus_in_data[578]``  10.8    12.9     12.9
``u_lane_select.sel_data[67]$_DFF_P_/D``   ``bus_in_data[542]``  12.6    12.9     13.0
``u_lane_select.sel_data[64]$_DFF_P_/D``   ``bus_in_data[539]``  12.0    13.2     13.2
``u_lane_select.sel_marker[2]$_DFF_P_/D``  ``bus_in_flags[15]``  12.2    13.1     13.2
``u_lane_select.sel_data[4]$_DFF_P_/D``    ``bus_in_data[454]``  12.4    13.4     13.4
``u_lane_select.sel_data[87]$_DFF_P_/D``   ``bus_in_data[612]``  13.0    13.4     13.4
``u_lane_select.sel_data[62]$_DFF_P_/D``   ``bus_in_data[612]``  13.1    13.5     13.5
``u_lane_select.sel_data[44]$_DFF_P_/D``   ``bus_in_data[319]``  11.5    13.6     13.6
``u_lane_select.sel_data[2]$_DFF_P_/D``    ``bus_in_data[652]``  11.8    13.7     13.6
``u_lane_select.sel_data[76]$_DFF_P_/D``   ``bus_in_data[1]``    12.5    13.8     13.7
``u_lane_select.sel_data[91]$_DFF_P_/D``   ``bus_in_data[116]``  12.0    13.8     13.7
=========================================  ====================  ======  =======  ========

Worst setup at the slow corner over every endpoint: router 9.6, closing 11.6, sign-off 11.6 ps.

20 worst hold endpoints, slow corner (ps)

=================================================  ===============================================  ======  =======  ========
Endpoint                                           Start                                            Router  Closing  Sign-off
=================================================  ===============================================  ======  =======  ========
``u_lane_select.sel_data[11]$_DFF_P_/D``           ``bus_in_data[136]``                             30.1    29.1     39.3
``u_lane_select.sel_data[31]$_DFF_P_/D``           ``bus_in_data[481]``                             42.6    40.0     40.0
``u_lane_select.sel_data[92]$_DFF_P_/D``           ``bus_in_data[617]``                             42.4    40.5     40.5
``u_lane_select.sel_valid[1]$_DFF_P_/D``           ``bus_in_flags[56]``                             42.7    40.8     41.0
``u_lane_select.sel_data[72]$_DFF_P_/D``           ``bus_in_data[397]``                             45.1    42.6     42.6
``u_lane_select.sel_data[10]$_DFF_P_/D``           ``bus_in_data[560]``                             45.4    42.8     42.8
``u_lane_select.sel_data[56]$_DFF_P_/D``           ``bus_in_data[6]``                               45.7    43.2     43.1
``u_lane_select.sel_data[81]$_DFF_P_/D``           ``bus_in_data[481]``                             46.0    43.1     43.2
``u_lane_select.sel_data[35]$_DFF_P_/D``           ``bus_in_data[560]``                             42.1    39.8     43.4
``u_lane_select.sel_data[53]$_DFF_P_/D``           ``bus_in_data[178]``                             45.9    43.7     43.6
``u_lane_select.sel_data[49]$_DFF_P_/D``           ``bus_in_data[499]``                             46.4    43.7     43.7
``u_lane_select.sel_data[22]$_DFF_P_/D``           ``bus_in_data[347]``                             45.6    43.9     43.8
``u_lane_select.sel_data[29]$_DFF_P_/D``           ``bus_in_data[779]``                             47.5    43.9     43.8
``u_lane_select.sel_data[27]$_DFF_P_/D``           ``bus_in_data[402]``                             45.7    43.7     43.8
``u_lane_select.sel_data[5]$_DFF_P_/D``            ``bus_in_data[505]``                             46.2    44.0     43.9
``u_lane_select.sel_valid[3]$_DFF_P_/D``           ``bus_in_flags[62]``                             40.9    39.5     44.0
``u_lane_select.sel_data[6]$_DFF_P_/D``            ``bus_in_data[481]``                             46.4    44.2     44.1
``g_lock[1].u_lane_lock.lookup_found$_DFF_P_/SI``  ``g_lock[2].u_lane_lock.edge_valid$_DFF_P_/QN``  44.3    44.4     44.4
``u_lane_select.sel_data[99]$_DFF_P_/D``           ``bus_in_data[699]``                             46.7    44.5     44.5
``u_lane_select.sel_data[98]$_DFF_P_/D``           ``bus_in_data[548]``                             47.8    44.7     44.7
=================================================  ===============================================  ======  =======  ========

Worst hold at the slow corner over every endpoint: router 30.1, closing 29.1, sign-off 39.3 ps.

``txc_tile``, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, fast corner (ps)

========================================  ===============================  ======  =======  ========
Endpoint                                  Start                            Router  Closing  Sign-off
========================================  ===============================  ======  =======  ========
``adv_ready_out[0]``                      ``adv_ready_out[0]$_DFF_P_/QN``  86.4    86.8     99.2
``adv_ready_out[1]``                      ``adv_ready_out[1]$_DFF_P_/QN``  93.6    94.2     103.7
``u_lane_select.sel_data[19]$_DFF_P_/D``  ``bus_in_data[69]``              122.0   123.7    122.4
``u_lane_select.sel_data[61]$_DFF_P_/D``  ``bus_in_data[661]``             123.8   123.9    122.6
``u_lane_select.sel_data[55]$_DFF_P_/D``  ``bus_in_data[155]``             124.6   125.3    123.9
``u_lane_select.sel_data[10]$_DFF_P_/D``  ``bus_in_data[85]``              124.5   125.7    124.3
``u_lane_select.sel_data[12]$_DFF_P_/D``  ``bus_in_data[62]``              124.5   125.5    124.3
``u_lane_select.sel_data[5]$_DFF_P_/D``   ``bus_in_data[155]``             125.2   125.7    124.4
``u_lane_select.sel_data[82]$_DFF_P_/D``  ``bus_in_data[32]``              125.2   126.0    124.6
``u_lane_select.sel_data[91]$_DFF_P_/D``  ``bus_in_data[116]``             124.7   126.0    124.7
``u_lane_select.sel_data[60]$_DFF_P_/D``  ``bus_in_data[660]``             125.0   126.1    124.7
``u_lane_select.sel_data[35]$_DFF_P_/D``  ``bus_in_data[660]``             124.7   126.1    124.9
``u_lane_select.sel_data[21]$_DFF_P_/D``  ``bus_in_data[371]``             124.7   126.5    125.1
``u_lane_select.sel_data[86]$_DFF_P_/D``  ``bus_in_data[236]``             125.9   126.6    125.2
``u_lane_select.sel_data[7]$_DFF_P_/D``   ``bus_in_data[232]``             125.3   126.8    125.4
``u_lane_select.sel_data[78]$_DFF_P_/D``  ``bus_in_data[628]``             126.7   127.0    125.6
``u_lane_select.sel_data[46]$_DFF_P_/D``  ``bus_in_data[96]``              126.7   127.0    125.6
``u_lane_select.sel_data[44]$_DFF_P_/D``  ``bus_in_data[119]``             126.0   127.0    125.7
``u_lane_select.sel_data[31]$_DFF_P_/D``  ``bus_in_data[556]``             125.7   127.1    125.7
``u_lane_select.sel_valid[1]$_DFF_P_/D``  ``bus_in_flags[8]``              125.6   126.8    125.8
========================================  ===============================  ======  =======  ========

Worst setup at the fast corner over every endpoint: router 86.4, closing 86.8, sign-off 99.2 ps.

20 worst hold endpoints, fast corner (ps)

=============================================================  =============================================================  ======  =======  ========
Endpoint                                                       Start                                                          Router  Closing  Sign-off
=============================================================  =============================================================  ======  =======  ========
``g_buffer[0].u_deskew_buffer.u_sram.u_macro/waddr_in[6]``     ``g_buffer[0].u_deskew_buffer.write_entry[6]$_DFF_P_/QN``      8.9     8.4      8.4
``g_lock[1].u_lane_lock.lookup_found$_DFF_P_/SI``              ``g_lock[2].u_lane_lock.edge_valid$_DFF_P_/QN``                16.9    16.8     16.7
``u_lane_select.sel_valid[2]$_DFF_P_/D``                       ``bus_in_flags[60]``                                           20.0    19.2     17.9
``u_lane_select.sel_valid[1]$_DFF_P_/D``                       ``bus_in_flags[56]``                                           19.7    19.2     18.0
``g_buffer[3].u_deskew_buffer.pack_valid$_DFF_P_/SI``          ``g_buffer[3].u_deskew_buffer.pack_high[23]$_DFF_P_/QN``       18.6    18.4     18.3
``u_lane_select.sel_data[11]$_DFF_P_/D``                       ``bus_in_data[136]``                                           14.1    14.5     18.3
``g_buffer[0].u_deskew_buffer.fetch_entry[1]$_DFF_P_/SI``      ``g_buffer[0].u_deskew_buffer.write_valid$_DFF_P_/QN``         18.9    18.5     18.5
``g_lock[1].u_lane_lock.lookup_number[3]$_DFF_P_/SI``          ``g_lock[1].u_lane_lock.check_pass$_DFFE_PP_/QN``              19.6    18.6     18.6
``u_lane_select.sel_data[79]$_DFF_P_/D``                       ``bus_in_data[179]``                                           20.8    20.0     18.7
``g_buffer[1].u_deskew_buffer.rd_data[18]$_DFF_P_/SI``         ``g_buffer[0].u_deskew_buffer.rd_data[8]$_DFF_P_/QN``          19.8    19.0     19.0
``g_lock[0].u_lane_lock.edge_data[5]$_DFF_P_/SI``              ``g_lock[1].u_lane_lock.edge_data[15]$_DFF_P_/QN``             19.3    19.0     19.0
``g_lock[0].u_lane_lock.partial_q[8][3]$_DFF_P_/SI``           ``g_lock[0].u_lane_lock.partial_q[1][4]$_DFF_P_/QN``           19.4    19.1     19.2
``u_lane_select.sel_data[29]$_DFF_P_/D``                       ``bus_in_data[479]``                                           22.2    20.6     19.3
``u_lane_select.sel_data[80]$_DFF_P_/D``                       ``bus_in_data[605]``                                           20.7    20.6     19.3
``g_buffer[2].u_deskew_buffer.g_slot[0].data[19]$_DFF_P_/SI``  ``g_buffer[2].u_deskew_buffer.g_slot[1].data[19]$_DFF_P_/QN``  19.8    19.4     19.4
``g_buffer[0].u_deskew_buffer.pack_high[20]$_DFF_P_/SI``       ``g_buffer[0].u_deskew_buffer.pack_high[22]$_DFF_P_/QN``       20.1    19.5     19.5
``g_buffer[1].u_deskew_buffer.pack_high[21]$_DFF_P_/SI``       ``g_buffer[1].u_deskew_buffer.pack_high[20]$_DFF_P_/QN``       19.9    19.5     19.5
``u_lane_select.sel_data[22]$_DFF_P_/D``                       ``bus_in_data[247]``                                           21.2    20.6     19.6
``g_lock[1].u_lane_lock.window[7]$_DFFE_PP_/SI``               ``g_lock[1].u_lane_lock.partial_q[0][0]$_DFF_P_/QN``           19.9    19.6     19.6
``g_lock[2].u_lane_lock.partial_q[18][5]$_DFF_P_/SI``          ``g_lock[2].u_lane_lock.partial_q[7][5]$_DFF_P_/QN``           20.4    19.6     19.6
=============================================================  =============================================================  ======  =======  ========

Worst hold at the fast corner over every endpoint: router 8.9, closing 8.4, sign-off 8.4 ps.

``perak_txc``, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, slow corner (ps)

========================================  ======================  ======  =======  ========
Endpoint                                  Start                   Router  Closing  Sign-off
========================================  ======================  ======  =======  ========
``u_decoder_if.msg_data[215]$_DFF_P_/D``  ``dec_msg_data0[215]``  24.4    15.8     15.8
``u_decoder_if.msg_data[175]$_DFF_P_/D``  ``dec_msg_data0[175]``  19.1    16.0     16.0
``u_decoder_if.msg_data[399]$_DFF_P_/D``  ``dec_msg_data0[399]``  19.7    16.7     16.8
``u_decoder_if.msg_data[393]$_DFF_P_/D``  ``dec_msg_data0[393]``  26.1    17.6     17.6
``u_decoder_if.msg_data[161]$_DFF_P_/D``  ``dec_msg_data0[161]``  23.1    17.8     17.9
``u_decoder_if.msg_data[61]$_DFF_P_/D``   ``dec_msg_data0[61]``   22.8    18.3     18.3
``u_decoder_if.msg_data[439]$_DFF_P_/D``  ``dec_msg_data0[439]``  23.6    18.3     18.3
``u_decoder_if.msg_data[166]$_DFF_P_/D``  ``dec_msg_data0[166]``  19.4    18.8     18.8
``u_decoder_if.msg_data[176]$_DFF_P_/D``  ``dec_msg_data0[176]``  23.6    18.8     18.8
``u_decoder_if.msg_data[53]$_DFF_P_/D``   ``dec_msg_data0[53]``   18.6    19.1     19.1
``u_decoder_if.msg_data[422]$_DFF_P_/D``  ``dec_msg_data0[422]``  20.5    19.3     19.3
``u_decoder_if.msg_data[367]$_DFF_P_/D``  ``dec_msg_data0[367]``  21.7    19.3     19.4
``u_decoder_if.msg_data[473]$_DFF_P_/D``  ``dec_msg_data0[473]``  21.5    21.3     21.3
``u_decoder_if.msg_data[85]$_DFF_P_/D``   ``dec_msg_data0[85]``   20.2    21.6     21.6
``u_decoder_if.msg_data[235]$_DFF_P_/D``  ``dec_msg_data0[235]``  23.0    21.7     21.8
``u_decoder_if.msg_data[1]$_DFF_P_/D``    ``dec_msg_data0[1]``    27.5    21.8     22.0
``u_decoder_if.msg_data[514]$_DFF_P_/D``  ``dec_msg_data1[0]``    25.5    22.0     22.0
``u_decoder_if.msg_data[56]$_DFF_P_/D``   ``dec_msg_data0[56]``   25.1    22.0     22.2
``u_decoder_if.msg_data[106]$_DFF_P_/D``  ``dec_msg_data0[106]``  25.2    22.1     22.3
``u_decoder_if.msg_data[206]$_DFF_P_/D``  ``dec_msg_data0[206]``  27.4    22.6     22.7
========================================  ======================  ======  =======  ========

Worst setup at the slow corner over every endpoint: router 18.6, closing 15.8, sign-off 15.8 ps.

20 worst hold endpoints, slow corner (ps)

========================================  ======================  ======  =======  ========
Endpoint                                  Start                   Router  Closing  Sign-off
========================================  ======================  ======  =======  ========
``u_decoder_if.msg_data[18]$_DFF_P_/D``   ``dec_msg_data0[18]``   11.3    9.4      9.5
``u_decoder_if.msg_data[436]$_DFF_P_/D``  ``dec_msg_data0[436]``  13.2    13.1     13.2
``u_decoder_if.msg_data[816]$_DFF_P_/D``  ``dec_msg_data1[302]``  15.4    14.4     14.5
``u_decoder_if.msg_data[377]$_DFF_P_/D``  ``dec_msg_data0[377]``  17.3    14.9     14.9
``u_decoder_if.msg_data[536]$_DFF_P_/D``  ``dec_msg_data1[22]``   17.9    15.2     15.3
``u_decoder_if.msg_data[379]$_DFF_P_/D``  ``dec_msg_data0[379]``  25.1    16.1     16.1
``u_decoder_if.msg_data[370]$_DFF_P_/D``  ``dec_msg_data0[370]``  19.3    16.1     16.1
``u_decoder_if.msg_data[58]$_DFF_P_/D``   ``dec_msg_data0[58]``   18.8    16.2     16.1
``u_decoder_if.msg_data[299]$_DFF_P_/D``  ``dec_msg_data0[299]``  19.0    16.4     16.4
``u_decoder_if.msg_data[539]$_DFF_P_/D``  ``dec_msg_data1[25]``   19.2    16.6     16.7
``u_decoder_if.msg_data[55]$_DFF_P_/D``   ``dec_msg_data0[55]``   17.8    16.9     16.9
``u_decoder_if.msg_data[530]$_DFF_P_/D``  ``dec_msg_data1[16]``   19.4    17.1     17.2
``u_decoder_if.msg_data[720]$_DFF_P_/D``  ``dec_msg_data1[206]``  20.1    17.1     17.2
``u_decoder_if.msg_data[16]$_DFF_P_/D``   ``dec_msg_data0[16]``   18.0    17.9     18.0
``u_decoder_if.msg_data[534]$_DFF_P_/D``  ``dec_msg_data1[20]``   22.0    17.9     18.0
``u_decoder_if.msg_data[130]$_DFF_P_/D``  ``dec_msg_data0[130]``  17.5    18.3     18.3
``u_decoder_if.msg_data[900]$_DFF_P_/D``  ``dec_msg_data1[386]``  19.3    18.4     18.5
``u_decoder_if.msg_data[817]$_DFF_P_/D``  ``dec_msg_data1[303]``  19.1    18.4     18.5
``u_decoder_if.msg_data[304]$_DFF_P_/D``  ``dec_msg_data0[304]``  21.2    18.5     18.6
``u_decoder_if.msg_data[821]$_DFF_P_/D``  ``dec_msg_data1[307]``  19.9    18.8     18.9
========================================  ======================  ======  =======  ========

Worst hold at the slow corner over every endpoint: router 11.3, closing 9.4, sign-off 9.5 ps.

``perak_txc``, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, fast corner (ps)

========================================  ======================  ======  =======  ========
Endpoint                                  Start                   Router  Closing  Sign-off
========================================  ======================  ======  =======  ========
``u_decoder_if.msg_data[399]$_DFF_P_/D``  ``dec_msg_data0[399]``  146.6   143.1    143.0
``u_decoder_if.msg_data[120]$_DFF_P_/D``  ``dec_msg_data0[120]``  150.3   144.3    144.3
``u_decoder_if.msg_data[56]$_DFF_P_/D``   ``dec_msg_data0[56]``   148.9   145.8    145.7
``u_decoder_if.msg_data[61]$_DFF_P_/D``   ``dec_msg_data0[61]``   150.2   146.4    146.3
``u_decoder_if.msg_data[422]$_DFF_P_/D``  ``dec_msg_data0[422]``  150.9   147.5    147.4
``u_decoder_if.msg_data[347]$_DFF_P_/D``  ``dec_msg_data0[347]``  151.7   147.8    147.8
``u_decoder_if.msg_data[26]$_DFF_P_/D``   ``dec_msg_data0[26]``   150.8   148.9    148.8
``u_decoder_if.msg_data[117]$_DFF_P_/D``  ``dec_msg_data0[117]``  154.4   149.8    149.8
``u_decoder_if.msg_data[367]$_DFF_P_/D``  ``dec_msg_data0[367]``  153.3   150.0    149.9
``u_decoder_if.msg_data[10]$_DFF_P_/D``   ``dec_msg_data0[10]``   155.8   151.0    150.9
``u_decoder_if.msg_data[527]$_DFF_P_/D``  ``dec_msg_data1[13]``   153.6   151.2    151.1
``u_decoder_if.msg_data[523]$_DFF_P_/D``  ``dec_msg_data1[9]``    153.7   152.2    152.1
``u_decoder_if.msg_data[439]$_DFF_P_/D``  ``dec_msg_data0[439]``  156.2   152.2    152.1
``u_decoder_if.msg_data[320]$_DFF_P_/D``  ``dec_msg_data0[320]``  155.0   152.6    152.5
``u_decoder_if.msg_data[407]$_DFF_P_/D``  ``dec_msg_data0[407]``  157.1   152.9    152.8
``u_decoder_if.msg_data[375]$_DFF_P_/D``  ``dec_msg_data0[375]``  156.0   153.3    153.2
``u_decoder_if.msg_data[31]$_DFF_P_/D``   ``dec_msg_data0[31]``   154.6   153.4    153.4
``u_decoder_if.msg_data[356]$_DFF_P_/D``  ``dec_msg_data0[356]``  154.0   153.7    153.6
``u_decoder_if.msg_data[150]$_DFF_P_/D``  ``dec_msg_data0[150]``  156.5   153.8    153.8
``u_decoder_if.msg_data[64]$_DFF_P_/D``   ``dec_msg_data0[64]``   157.5   154.0    153.8
========================================  ======================  ======  =======  ========

Worst setup at the fast corner over every endpoint: router 146.6, closing 143.1, sign-off 143.0 ps.

20 worst hold endpoints, fast corner (ps)

===========================================================  ===========================================================  ======  =======  ========
Endpoint                                                     Start                                                        Router  Closing  Sign-off
===========================================================  ===========================================================  ======  =======  ========
``u_decoder_if.msg_data[267]$_DFF_P_/D``                     ``dec_msg_data0[267]``                                       5.7     6.0      5.9
``u_decoder_if.msg_data[287]$_DFF_P_/D``                     ``dec_msg_data0[287]``                                       9.1     7.2      7.0
``u_decoder_if.msg_data[487]$_DFF_P_/D``                     ``dec_msg_data0[487]``                                       7.1     7.2      7.0
``u_decoder_if.msg_data[827]$_DFF_P_/D``                     ``dec_msg_data1[313]``                                       7.4     7.2      7.0
``u_flow_merge.g_flow[0].g_entry[2].entry[121]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[143]$_DFF_P_/QN``  7.2     7.1      7.0
``u_flow_merge.g_flow[1].g_entry[3].entry[37]$_DFF_P_/SI``   ``u_flow_merge.g_flow[1].g_entry[0].entry[37]$_DFF_P_/QN``   8.6     7.1      7.0
``u_flow_merge.g_flow[0].g_entry[3].entry[332]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[368]$_DFF_P_/QN``  7.4     7.1      7.1
``u_decoder_if.msg_data[765]$_DFF_P_/D``                     ``dec_msg_data1[251]``                                       9.4     7.1      7.1
``u_flow_merge.g_flow[0].g_entry[2].entry[399]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[470]$_DFF_P_/QN``  7.3     7.1      7.1
``u_decoder_if.msg_data[975]$_DFF_P_/D``                     ``dec_msg_data1[461]``                                       8.2     7.2      7.1
``u_decoder_if.msg_data[987]$_DFF_P_/D``                     ``dec_msg_data1[473]``                                       8.9     7.2      7.1
``u_flow_merge.g_flow[1].g_entry[3].entry[453]$_DFF_P_/SI``  ``u_flow_merge.g_flow[1].g_entry[0].entry[460]$_DFF_P_/QN``  7.9     7.1      7.1
``u_flow_merge.g_flow[0].g_entry[3].entry[506]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[487]$_DFF_P_/QN``  6.9     7.2      7.1
``u_flow_merge.g_flow[0].g_entry[1].entry[253]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[251]$_DFF_P_/QN``  7.9     7.2      7.1
``u_flow_merge.g_flow[1].g_entry[2].entry[422]$_DFF_P_/SI``  ``u_flow_merge.g_flow[1].g_entry[0].entry[422]$_DFF_P_/QN``  8.0     7.1      7.1
``u_flow_merge.g_flow[0].g_entry[1].entry[447]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[447]$_DFF_P_/QN``  8.0     7.2      7.1
``u_flow_merge.g_flow[0].g_entry[3].entry[393]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[1].entry[393]$_DFF_P_/QN``  7.5     7.1      7.1
``u_flow_merge.g_flow[0].g_entry[2].entry[336]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[1].entry[349]$_DFF_P_/QN``  7.4     7.1      7.1
``u_flow_merge.g_flow[0].g_entry[3].entry[63]$_DFF_P_/SI``   ``u_flow_merge.g_flow[0].g_entry[1].entry[58]$_DFF_P_/QN``   6.6     7.2      7.1
``u_flow_merge.g_flow[0].g_entry[2].entry[260]$_DFF_P_/SI``  ``u_flow_merge.g_flow[0].g_entry[0].entry[260]$_DFF_P_/QN``  7.5     7.2      7.1
===========================================================  ===========================================================  ======  =======  ========

Worst hold at the fast corner over every endpoint: router 5.7, closing 6.0, sign-off 5.9 ps.

Release 1.1
-----------

Release build of 1.1 (commit 70792d3), its final layouts timed by ``runs/endpoint_slacks.tcl`` with the router's extraction.

``txc_tile``, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, slow corner (ps)

==========================================================  ====================  ======  ========
Endpoint                                                    Start                 Router  Sign-off
==========================================================  ====================  ======  ========
``u_lane_select.sel_data[96]$_DFF_P_/D``                    ``bus_in_data[671]``  5.2     6.2
``u_lane_select.sel_data[46]$_DFF_P_/D``                    ``bus_in_data[96]``   6.4     6.5
``u_lane_select.sel_data[71]$_DFF_P_/D``                    ``bus_in_data[346]``  7.8     7.5
``u_lane_select.sel_data[14]$_DFF_P_/D``                    ``bus_in_data[689]``  7.9     7.9
``u_lane_select.sel_data[35]$_DFF_P_/D``                    ``bus_in_data[210]``  5.1     8.0
``u_lane_select.sel_data[91]$_DFF_P_/D``                    ``bus_in_data[591]``  6.3     8.2
``u_lane_select.sel_data[31]$_DFF_P_/D``                    ``bus_in_data[556]``  6.2     8.2
``u_lane_select.sel_data[6]$_DFF_P_/D``                     ``bus_in_data[381]``  7.2     8.3
``u_lane_select.sel_data[52]$_DFF_P_/D``                    ``bus_in_data[652]``  7.1     8.4
``u_lane_select.sel_data[78]$_DFF_P_/D``                    ``bus_in_data[678]``  9.5     8.4
``u_lane_select.sel_data[17]$_DFF_P_/D``                    ``bus_in_data[742]``  8.2     8.5
``u_lane_select.sel_data[56]$_DFF_P_/D``                    ``bus_in_data[481]``  5.3     8.9
``u_lane_select.sel_data[12]$_DFF_P_/D``                    ``bus_in_data[62]``   7.5     9.0
``g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA``  ``adv_ready_in[15]``  7.9     9.0
``u_lane_select.sel_data[2]$_DFF_P_/D``                     ``bus_in_data[527]``  7.6     9.2
``u_lane_select.sel_data[82]$_DFF_P_/D``                    ``bus_in_data[82]``   7.6     9.8
``u_lane_select.sel_data[3]$_DFF_P_/D``                     ``bus_in_data[503]``  8.6     10.0
``u_lane_select.sel_data[57]$_DFF_P_/D``                    ``bus_in_data[182]``  9.3     10.1
``u_lane_select.sel_data[99]$_DFF_P_/D``                    ``bus_in_data[524]``  9.8     10.2
``u_lane_select.sel_data[36]$_DFF_P_/D``                    ``bus_in_data[336]``  9.0     10.2
==========================================================  ====================  ======  ========

Worst setup at the slow corner over every endpoint: router 5.1, sign-off 6.2 ps.

20 worst hold endpoints, slow corner (ps)

=================================================  ===============================================  ======  ========
Endpoint                                           Start                                            Router  Sign-off
=================================================  ===============================================  ======  ========
``u_lane_select.sel_data[11]$_DFF_P_/D``           ``bus_in_data[136]``                             30.0    39.2
``u_lane_select.sel_data[92]$_DFF_P_/D``           ``bus_in_data[617]``                             42.5    40.5
``u_lane_select.sel_valid[1]$_DFF_P_/D``           ``bus_in_flags[56]``                             42.7    41.0
``u_lane_select.sel_data[29]$_DFF_P_/D``           ``bus_in_data[779]``                             44.5    41.2
``u_lane_select.sel_data[10]$_DFF_P_/D``           ``bus_in_data[560]``                             45.5    42.9
``u_lane_select.sel_data[56]$_DFF_P_/D``           ``bus_in_data[6]``                               45.9    43.3
``u_lane_select.sel_data[53]$_DFF_P_/D``           ``bus_in_data[178]``                             45.9    43.6
``u_lane_select.sel_data[49]$_DFF_P_/D``           ``bus_in_data[499]``                             46.5    43.8
``u_lane_select.sel_data[27]$_DFF_P_/D``           ``bus_in_data[402]``                             45.8    44.0
``u_lane_select.sel_data[5]$_DFF_P_/D``            ``bus_in_data[505]``                             46.3    44.0
``g_lock[1].u_lane_lock.lookup_found$_DFF_P_/SI``  ``g_lock[2].u_lane_lock.edge_valid$_DFF_P_/QN``  44.3    44.4
``u_lane_select.sel_data[98]$_DFF_P_/D``           ``bus_in_data[548]``                             47.4    44.4
``u_lane_select.sel_data[99]$_DFF_P_/D``           ``bus_in_data[699]``                             46.7    44.5
``u_lane_select.sel_data[22]$_DFF_P_/D``           ``bus_in_data[247]``                             47.6    45.1
``u_lane_select.sel_data[69]$_DFF_P_/D``           ``bus_in_data[544]``                             47.3    45.3
``u_lane_select.sel_data[24]$_DFF_P_/D``           ``bus_in_data[574]``                             47.7    45.3
``u_lane_select.sel_data[50]$_DFF_P_/D``           ``bus_in_data[425]``                             47.4    45.4
``u_lane_select.sel_data[35]$_DFF_P_/D``           ``bus_in_data[110]``                             46.9    45.4
``u_lane_select.sel_data[80]$_DFF_P_/D``           ``bus_in_data[605]``                             46.7    45.6
``u_lane_select.sel_data[67]$_DFF_P_/D``           ``bus_in_data[567]``                             47.4    45.9
=================================================  ===============================================  ======  ========

Worst hold at the slow corner over every endpoint: router 30.0, sign-off 39.2 ps.

``txc_tile``, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, fast corner (ps)

========================================  ===============================  ======  ========
Endpoint                                  Start                            Router  Sign-off
========================================  ===============================  ======  ========
``adv_ready_out[0]``                      ``adv_ready_out[0]$_DFF_P_/QN``  97.2    107.0
``adv_ready_out[1]``                      ``adv_ready_out[1]$_DFF_P_/QN``  95.6    109.8
``u_lane_select.sel_data[12]$_DFF_P_/D``  ``bus_in_data[62]``              120.4   121.7
``u_lane_select.sel_data[35]$_DFF_P_/D``  ``bus_in_data[660]``             120.2   122.0
``u_lane_select.sel_data[19]$_DFF_P_/D``  ``bus_in_data[69]``              120.4   122.3
``u_lane_select.sel_data[31]$_DFF_P_/D``  ``bus_in_data[556]``             120.9   122.6
``u_lane_select.sel_data[46]$_DFF_P_/D``  ``bus_in_data[96]``              122.2   122.6
``u_lane_select.sel_data[82]$_DFF_P_/D``  ``bus_in_data[32]``              121.6   123.1
``u_lane_select.sel_data[55]$_DFF_P_/D``  ``bus_in_data[230]``             122.5   123.1
``u_lane_select.sel_data[78]$_DFF_P_/D``  ``bus_in_data[628]``             122.8   123.3
``u_lane_select.sel_data[14]$_DFF_P_/D``  ``bus_in_data[689]``             122.9   123.5
``u_lane_select.sel_data[52]$_DFF_P_/D``  ``bus_in_data[652]``             122.4   123.7
``u_lane_select.sel_data[91]$_DFF_P_/D``  ``bus_in_data[116]``             122.4   123.7
``u_lane_select.sel_data[44]$_DFF_P_/D``  ``bus_in_data[119]``             122.6   123.7
``u_lane_select.sel_valid[3]$_DFF_P_/D``  ``bus_in_flags[44]``             122.3   123.8
``u_lane_select.sel_data[95]$_DFF_P_/D``  ``bus_in_data[345]``             122.2   123.8
``u_lane_select.sel_data[92]$_DFF_P_/D``  ``bus_in_data[42]``              122.8   123.9
``u_lane_select.sel_data[25]$_DFF_P_/D``  ``bus_in_data[675]``             123.4   124.1
``u_lane_select.sel_data[61]$_DFF_P_/D``  ``bus_in_data[661]``             124.3   124.2
``u_lane_select.sel_data[10]$_DFF_P_/D``  ``bus_in_data[85]``              123.0   124.3
========================================  ===============================  ======  ========

Worst setup at the fast corner over every endpoint: router 95.6, sign-off 107.0 ps.

20 worst hold endpoints, fast corner (ps)

=============================================================  =============================================================  ======  ========
Endpoint                                                       Start                                                          Router  Sign-off
=============================================================  =============================================================  ======  ========
``g_lock[1].u_lane_lock.lookup_found$_DFF_P_/SI``              ``g_lock[2].u_lane_lock.edge_valid$_DFF_P_/QN``                16.9    16.7
``u_lane_select.sel_valid[1]$_DFF_P_/D``                       ``bus_in_flags[56]``                                           18.3    17.9
``u_lane_select.sel_data[11]$_DFF_P_/D``                       ``bus_in_data[136]``                                           12.6    18.3
``g_buffer[3].u_deskew_buffer.pack_valid$_DFF_P_/SI``          ``g_buffer[3].u_deskew_buffer.pack_high[23]$_DFF_P_/QN``       18.6    18.3
``g_lock[1].u_lane_lock.lookup_number[3]$_DFF_P_/SI``          ``g_lock[1].u_lane_lock.check_pass$_DFFE_PP_/QN``              19.6    18.6
``g_buffer[1].u_deskew_buffer.rd_data[18]$_DFF_P_/SI``         ``g_buffer[0].u_deskew_buffer.rd_data[8]$_DFF_P_/QN``          19.8    19.0
``g_lock[0].u_lane_lock.edge_data[5]$_DFF_P_/SI``              ``g_lock[1].u_lane_lock.edge_data[15]$_DFF_P_/QN``             19.3    19.0
``u_lane_select.sel_data[29]$_DFF_P_/D``                       ``bus_in_data[779]``                                           20.4    19.1
``g_lock[0].u_lane_lock.partial_q[8][3]$_DFF_P_/SI``           ``g_lock[0].u_lane_lock.partial_q[1][4]$_DFF_P_/QN``           19.4    19.2
``u_lane_select.sel_data[80]$_DFF_P_/D``                       ``bus_in_data[605]``                                           19.3    19.3
``g_buffer[2].u_deskew_buffer.g_slot[0].data[19]$_DFF_P_/SI``  ``g_buffer[2].u_deskew_buffer.g_slot[1].data[19]$_DFF_P_/QN``  19.8    19.4
``u_lane_select.sel_data[22]$_DFF_P_/D``                       ``bus_in_data[247]``                                           19.8    19.4
``g_buffer[0].u_deskew_buffer.pack_high[20]$_DFF_P_/SI``       ``g_buffer[0].u_deskew_buffer.pack_high[22]$_DFF_P_/QN``       20.1    19.5
``g_buffer[1].u_deskew_buffer.pack_high[21]$_DFF_P_/SI``       ``g_buffer[1].u_deskew_buffer.pack_high[20]$_DFF_P_/QN``       19.9    19.5
``g_lock[1].u_lane_lock.window[7]$_DFFE_PP_/SI``               ``g_lock[1].u_lane_lock.partial_q[0][0]$_DFF_P_/QN``           19.9    19.6
``g_lock[2].u_lane_lock.partial_q[18][5]$_DFF_P_/SI``          ``g_lock[2].u_lane_lock.partial_q[7][5]$_DFF_P_/QN``           20.4    19.6
``g_lock[0].u_lane_lock.edge_data[0]$_DFF_P_/SI``              ``g_lock[0].u_lane_lock.edge_data[11]$_DFF_P_/QN``             20.1    19.7
``g_lock[1].u_lane_lock.edge_data[18]$_DFF_P_/SI``             ``g_lock[0].u_lane_lock.window[80]$_DFFE_PP_/QN``              20.4    19.7
``g_lock[1].u_lane_lock.partial_q[8][2]$_DFF_P_/SI``           ``g_lock[1].u_lane_lock.partial_q[0][3]$_DFF_P_/QN``           19.8    19.8
``g_buffer[0].u_deskew_buffer.g_slot[1].data[12]$_DFF_P_/SI``  ``g_buffer[0].u_deskew_buffer.g_slot[1].data[38]$_DFF_P_/QN``  19.9    19.8
=============================================================  =============================================================  ======  ========

Worst hold at the fast corner over every endpoint: router 12.6, sign-off 16.7 ps.

``perak_txc``, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, slow corner (ps)

========================================  ======================  ======  ========
Endpoint                                  Start                   Router  Sign-off
========================================  ======================  ======  ========
``u_decoder_if.msg_data[649]$_DFF_P_/D``  ``dec_msg_data1[135]``  7.4     2.6
``u_decoder_if.msg_data[644]$_DFF_P_/D``  ``dec_msg_data1[130]``  8.8     4.4
``u_decoder_if.msg_data[82]$_DFF_P_/D``   ``dec_msg_data0[82]``   6.9     4.9
``u_decoder_if.msg_data[780]$_DFF_P_/D``  ``dec_msg_data1[266]``  8.2     6.3
``u_decoder_if.msg_data[259]$_DFF_P_/D``  ``dec_msg_data0[259]``  8.2     6.7
``u_decoder_if.msg_data[770]$_DFF_P_/D``  ``dec_msg_data1[256]``  13.2    8.0
``u_decoder_if.msg_data[751]$_DFF_P_/D``  ``dec_msg_data1[237]``  10.2    8.8
``u_decoder_if.msg_data[765]$_DFF_P_/D``  ``dec_msg_data1[251]``  12.7    8.8
``u_decoder_if.msg_data[509]$_DFF_P_/D``  ``dec_msg_data0[509]``  12.0    9.5
``u_decoder_if.msg_data[650]$_DFF_P_/D``  ``dec_msg_data1[136]``  14.6    10.1
``u_decoder_if.msg_data[476]$_DFF_P_/D``  ``dec_msg_data0[476]``  10.0    10.2
``u_decoder_if.msg_data[781]$_DFF_P_/D``  ``dec_msg_data1[267]``  12.3    10.6
``u_decoder_if.msg_data[409]$_DFF_P_/D``  ``dec_msg_data0[409]``  6.9     10.6
``u_decoder_if.msg_data[399]$_DFF_P_/D``  ``dec_msg_data0[399]``  8.7     10.7
``u_decoder_if.msg_data[432]$_DFF_P_/D``  ``dec_msg_data0[432]``  10.0    10.9
``u_decoder_if.msg_data[253]$_DFF_P_/D``  ``dec_msg_data0[253]``  7.6     11.7
``u_decoder_if.msg_data[627]$_DFF_P_/D``  ``dec_msg_data1[113]``  12.0    11.8
``u_decoder_if.msg_data[377]$_DFF_P_/D``  ``dec_msg_data0[377]``  7.6     12.0
``u_decoder_if.msg_data[452]$_DFF_P_/D``  ``dec_msg_data0[452]``  11.8    12.0
``u_decoder_if.msg_data[466]$_DFF_P_/D``  ``dec_msg_data0[466]``  7.9     12.1
========================================  ======================  ======  ========

Worst setup at the slow corner over every endpoint: router 6.2, sign-off 2.6 ps.

20 worst hold endpoints, slow corner (ps)

========================================  ======================  ======  ========
Endpoint                                  Start                   Router  Sign-off
========================================  ======================  ======  ========
``feed_data[363]$_DFF_P_/D``              ``gb_data[363]``        11.0    9.4
``u_decoder_if.msg_data[160]$_DFF_P_/D``  ``dec_msg_data0[160]``  11.5    11.0
``u_decoder_if.msg_data[56]$_DFF_P_/D``   ``dec_msg_data0[56]``   16.8    11.8
``u_decoder_if.msg_data[53]$_DFF_P_/D``   ``dec_msg_data0[53]``   15.9    12.4
``u_decoder_if.msg_data[66]$_DFF_P_/D``   ``dec_msg_data0[66]``   12.1    12.8
``u_decoder_if.msg_data[1]$_DFF_P_/D``    ``dec_msg_data0[1]``    14.8    13.5
``feed_data[335]$_DFF_P_/D``              ``gb_data[335]``        18.0    13.8
``u_decoder_if.msg_data[150]$_DFF_P_/D``  ``dec_msg_data0[150]``  17.6    14.2
``u_decoder_if.msg_data[17]$_DFF_P_/D``   ``dec_msg_data0[17]``   17.0    14.3
``u_decoder_if.msg_data[120]$_DFF_P_/D``  ``dec_msg_data0[120]``  22.2    14.9
``u_decoder_if.msg_data[115]$_DFF_P_/D``  ``dec_msg_data0[115]``  18.1    15.2
``feed_data[497]$_DFF_P_/D``              ``gb_data[497]``        23.4    16.0
``u_decoder_if.msg_data[25]$_DFF_P_/D``   ``dec_msg_data0[25]``   16.1    17.2
``u_decoder_if.msg_data[37]$_DFF_P_/D``   ``dec_msg_data0[37]``   19.4    17.2
``u_decoder_if.msg_data[84]$_DFF_P_/D``   ``dec_msg_data0[84]``   18.2    17.4
``u_decoder_if.msg_data[80]$_DFF_P_/D``   ``dec_msg_data0[80]``   17.1    17.9
``feed_data[641]$_DFF_P_/D``              ``gb_data[641]``        24.8    18.2
``u_decoder_if.msg_data[10]$_DFF_P_/D``   ``dec_msg_data0[10]``   24.1    18.7
``feed_data[396]$_DFF_P_/D``              ``gb_data[396]``        24.3    19.1
``u_decoder_if.msg_data[88]$_DFF_P_/D``   ``dec_msg_data0[88]``   21.2    19.2
========================================  ======================  ======  ========

Worst hold at the slow corner over every endpoint: router 11.0, sign-off 9.4 ps.

``perak_txc``, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

20 worst setup endpoints, fast corner (ps)

========================================  ======================  ======  ========
Endpoint                                  Start                   Router  Sign-off
========================================  ======================  ======  ========
``u_decoder_if.msg_data[102]$_DFF_P_/D``  ``dec_msg_data0[102]``  143.0   140.0
``u_decoder_if.msg_data[93]$_DFF_P_/D``   ``dec_msg_data0[93]``   143.1   140.4
``u_decoder_if.msg_data[106]$_DFF_P_/D``  ``dec_msg_data0[106]``  145.9   144.1
``u_decoder_if.msg_data[58]$_DFF_P_/D``   ``dec_msg_data0[58]``   147.5   145.3
``u_decoder_if.msg_data[3]$_DFF_P_/D``    ``dec_msg_data0[3]``    149.0   145.6
``u_decoder_if.msg_data[76]$_DFF_P_/D``   ``dec_msg_data0[76]``   154.2   147.3
``u_decoder_if.msg_data[542]$_DFF_P_/D``  ``dec_msg_data1[28]``   150.6   147.4
``u_decoder_if.msg_data[35]$_DFF_P_/D``   ``dec_msg_data0[35]``   152.7   148.2
``u_decoder_if.msg_data[95]$_DFF_P_/D``   ``dec_msg_data0[95]``   151.3   148.8
``u_decoder_if.msg_data[65]$_DFF_P_/D``   ``dec_msg_data0[65]``   153.4   149.3
``u_decoder_if.msg_data[153]$_DFF_P_/D``  ``dec_msg_data0[153]``  152.9   149.6
``u_decoder_if.msg_data[63]$_DFF_P_/D``   ``dec_msg_data0[63]``   152.3   149.6
``u_decoder_if.msg_data[14]$_DFF_P_/D``   ``dec_msg_data0[14]``   155.9   149.9
``u_decoder_if.msg_data[11]$_DFF_P_/D``   ``dec_msg_data0[11]``   153.5   150.3
``u_decoder_if.msg_data[539]$_DFF_P_/D``  ``dec_msg_data1[25]``   154.2   150.6
``u_decoder_if.msg_data[32]$_DFF_P_/D``   ``dec_msg_data0[32]``   155.1   151.5
``u_decoder_if.msg_data[83]$_DFF_P_/D``   ``dec_msg_data0[83]``   155.5   152.0
``u_decoder_if.msg_data[126]$_DFF_P_/D``  ``dec_msg_data0[126]``  151.5   152.3
``u_decoder_if.msg_data[12]$_DFF_P_/D``   ``dec_msg_data0[12]``   152.2   152.3
``u_decoder_if.msg_data[152]$_DFF_P_/D``  ``dec_msg_data0[152]``  156.7   152.8
========================================  ======================  ======  ========

Worst setup at the fast corner over every endpoint: router 143.0, sign-off 140.0 ps.

20 worst hold endpoints, fast corner (ps)

========================================  ======================  ======  ========
Endpoint                                  Start                   Router  Sign-off
========================================  ======================  ======  ========
``feed_data[585]$_DFF_P_/D``              ``gb_data[585]``        15.2    6.3
``u_decoder_if.msg_data[367]$_DFF_P_/D``  ``dec_msg_data0[367]``  14.0    7.7
``u_decoder_if.msg_data[385]$_DFF_P_/D``  ``dec_msg_data0[385]``  17.9    7.9
``u_decoder_if.msg_data[429]$_DFF_P_/D``  ``dec_msg_data0[429]``  13.1    8.3
``u_decoder_if.msg_data[321]$_DFF_P_/D``  ``dec_msg_data0[321]``  13.6    8.6
``u_decoder_if.msg_data[266]$_DFF_P_/D``  ``dec_msg_data0[266]``  14.1    8.6
``u_decoder_if.msg_data[290]$_DFF_P_/D``  ``dec_msg_data0[290]``  15.8    8.7
``u_decoder_if.msg_data[340]$_DFF_P_/D``  ``dec_msg_data0[340]``  11.4    8.7
``u_decoder_if.msg_data[187]$_DFF_P_/D``  ``dec_msg_data0[187]``  12.9    8.8
``u_decoder_if.msg_data[258]$_DFF_P_/D``  ``dec_msg_data0[258]``  12.8    8.9
``u_decoder_if.msg_data[454]$_DFF_P_/D``  ``dec_msg_data0[454]``  14.6    8.9
``u_decoder_if.msg_data[451]$_DFF_P_/D``  ``dec_msg_data0[451]``  12.9    8.9
``u_decoder_if.msg_data[393]$_DFF_P_/D``  ``dec_msg_data0[393]``  12.4    9.1
``u_decoder_if.msg_data[189]$_DFF_P_/D``  ``dec_msg_data0[189]``  13.8    9.4
``u_decoder_if.msg_data[425]$_DFF_P_/D``  ``dec_msg_data0[425]``  13.6    9.5
``u_decoder_if.msg_data[419]$_DFF_P_/D``  ``dec_msg_data0[419]``  13.3    9.7
``u_decoder_if.msg_data[368]$_DFF_P_/D``  ``dec_msg_data0[368]``  15.1    9.7
``u_decoder_if.msg_data[351]$_DFF_P_/D``  ``dec_msg_data0[351]``  17.7    9.8
``u_decoder_if.msg_data[118]$_DFF_P_/D``  ``dec_msg_data0[118]``  12.4    9.8
``u_decoder_if.msg_data[508]$_DFF_P_/D``  ``dec_msg_data0[508]``  12.9    9.8
========================================  ======================  ======  ========

Worst hold at the fast corner over every endpoint: router 11.4, sign-off 6.3 ps.

