Worst paths of the 1.15 GHz die
===============================

Sign-off of ``l2_slice_fast`` (Rev A, run f4) at 870 ps, function mode, from sign-off's own timing reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), which give the worst path of each endpoint group.

Setup at SS
-----------

============================================ ================================================== =========
Startpoint                                   Endpoint                                           Slack, ps
============================================ ================================================== =========
xbar_req_mask[12]                            u_req_queue.head[331]$_DFF_P_                           51.4
u_data_path.c_read_data[152]$_DFF_P_         u_miss_buffer.u_entries.out_entry[189]$_DFF_P_          53.9
u_data_path.c_read_data[245]$_DFF_P_         u_miss_buffer.u_entries.out_entry[243]$_DFF_P_          54.7
u_data_path.c_read_data[151]$_DFF_P_         u_miss_buffer.u_entries.out_entry[181]$_DFF_P_          59.4
u_data_path.c_read_data[245]$_DFF_P_         u_miss_buffer.u_entries.out_entry[286]$_DFF_P_          60.1
============================================ ================================================== =========

Hold at FF
----------

======================================================= ======================================================= =========
Startpoint                                              Endpoint                                                Slack, ps
======================================================= ======================================================= =========
spare_66_flop                                           u_tag_pipe.t_compare_tag[83]$_DFF_P_                          8.4
u_rsp_buffer.u_entries.g_entry[5].stored[59]$_DFF_P_    u_rsp_buffer.u_entries.g_entry[5].stored[181]$_DFF_P_         8.6
u_rsp_buffer.u_entries.g_entry[2].stored[211]$_DFF_P_   u_rsp_buffer.u_entries.g_entry[2].stored[224]$_DFF_P_         9.1
u_rsp_buffer.u_entries.g_entry[2].stored[32]$_DFF_P_    u_rsp_buffer.u_entries.g_entry[2].stored[26]$_DFF_P_          9.1
u_rsp_buffer.u_entries.g_entry[2].stored[82]$_DFF_P_    u_rsp_buffer.u_entries.g_entry[2].stored[76]$_DFF_P_          9.2
======================================================= ======================================================= =========

The worst setup path is a crossbar input into the request queue, at the port's budget of 393 ps, followed by the corrected read data into the miss buffer's evict entries at stage C. The qualify decision that bound release 1.0's layout is no longer among them. The worst hold path is a spare cluster's scan flop into the next flop of its chain, which is a scan path that function mode also times.
