.. Written by scripts/handoff_compare.py in run R21 (make handoff-compare); not edited by hand.

The table below gives the worst slack of each interface and reset pin at the test top in the hand-off of release 1.2.1, commit 9e64e6a,
flat on the block netlist with the hand-off parasitics and through the timing view of the same
mode and corner. Late is setup or recovery and early hold or removal, at the buf_4 point. The last
two columns give how far the view came out above (optimistic) and below (pessimistic) flat slack
at any of the five points. A dash marks a check with no timed path in that mode.

=====  ============  =====================  =======  =======  ======  ======  ==========  ===========
Mode   Corner        Interface              Late     Late     Early   Early   Most        Most
                                            flat     view     flat    view    optimistic  pessimistic
                                            (ns)     (ns)     (ns)    (ns)    (ps)        (ps)
=====  ============  =====================  =======  =======  ======  ======  ==========  ===========
hr     ss_100C_1v60  converter              +5.778   +5.776   +0.227  +0.224  +0.0        +2.6
hr     ss_100C_1v60  ring_in                +14.123  +14.124  -0.329  -0.331  +0.4        +2.2
hr     ss_100C_1v60  ring_out               +15.067  +15.065  +2.676  +2.675  +0.0        +2.0
hr     ss_100C_1v60  ring_rst_n/clk_ring    +39.861  +39.862  -1.575  -1.577  +0.1        +2.1
hr     ss_100C_1v60  sample_rst_n/clk_hr    +5.346   +5.346   -1.576  -1.579  +0.1        +3.0
hr     ss_100C_1v60  sample_rst_n/clk_lr    +7.550   +7.550   +7.583  +7.581  +0.0        +2.0
hr     ss_100C_1v60  scan_in                +5.469   +5.466   -1.871  -1.873  +0.0        +2.3
hr     ss_100C_1v60  scan_out               -        -        -       -       -           -
hr     ss_100C_1v60  scan_ring_in           +17.023  +17.024  +1.374  +1.372  +0.2        +2.0
hr     ss_100C_1v60  scan_ring_out          -        -        -       -       -           -
hr     ss_100C_1v60  scan_stream_in         +5.604   +5.604   +0.302  +0.300  +0.3        +2.0
hr     ss_100C_1v60  scan_stream_out        -        -        -       -       -           -
hr     ss_100C_1v60  stream_in              +3.794   +3.794   -0.910  -0.913  +0.5        +2.5
hr     ss_100C_1v60  stream_out             -0.061   -0.063   +3.593  +3.593  +0.0        +2.0
hr     ss_100C_1v60  sys_rst_n/clk_sys      +15.094  +15.094  -2.470  -2.472  +0.0        +2.0
hr     ff_n40C_1v95  converter              +6.295   +6.294   +0.633  +0.631  +0.0        +2.0
hr     ff_n40C_1v95  ring_in                +17.430  +17.430  -0.202  -0.204  +0.0        +2.3
hr     ff_n40C_1v95  ring_out               +17.485  +17.485  +0.944  +0.942  +0.0        +2.0
hr     ff_n40C_1v95  ring_rst_n/clk_ring    +39.180  +39.181  -0.581  -0.584  +0.3        +2.3
hr     ff_n40C_1v95  sample_rst_n/clk_hr    +5.259   +5.259   -0.577  -0.579  +0.8        +2.1
hr     ff_n40C_1v95  sample_rst_n/clk_lr    +7.522   +7.523   +7.849  +7.846  +0.3        +2.3
hr     ff_n40C_1v95  scan_in                +5.418   +5.416   -0.726  -0.728  +0.0        +2.0
hr     ff_n40C_1v95  scan_out               -        -        -       -       -           -
hr     ff_n40C_1v95  scan_ring_in           +18.261  +18.261  +0.405  +0.403  +0.0        +2.1
hr     ff_n40C_1v95  scan_ring_out          -        -        -       -       -           -
hr     ff_n40C_1v95  scan_stream_in         +6.096   +6.096   +0.023  +0.021  +0.0        +2.0
hr     ff_n40C_1v95  scan_stream_out        -        -        -       -       -           -
hr     ff_n40C_1v95  stream_in              +6.053   +6.053   -0.411  -0.413  +0.0        +2.0
hr     ff_n40C_1v95  stream_out             +4.479   +4.479   +1.272  +1.271  +0.0        +2.0
hr     ff_n40C_1v95  sys_rst_n/clk_sys      +13.694  +13.694  -0.887  -0.889  +0.3        +2.3
hr     tt_025C_1v80  converter              +6.204   +6.203   +0.499  +0.497  +0.0        +2.1
hr     tt_025C_1v80  ring_in                +16.497  +16.497  -0.241  -0.243  +0.1        +2.1
hr     tt_025C_1v80  ring_out               +16.804  +16.803  +1.445  +1.444  +0.0        +2.0
hr     tt_025C_1v80  ring_rst_n/clk_ring    +39.380  +39.381  -0.864  -0.866  +0.1        +2.1
hr     tt_025C_1v80  sample_rst_n/clk_hr    +5.274   +5.274   -0.868  -0.870  +0.6        +2.6
hr     tt_025C_1v80  sample_rst_n/clk_lr    +7.519   +7.519   +7.790  +7.788  +0.2        +2.2
hr     tt_025C_1v80  scan_in                +5.484   +5.482   -1.063  -1.065  +0.0        +2.0
hr     tt_025C_1v80  scan_out               -        -        -       -       -           -
hr     tt_025C_1v80  scan_ring_in           +17.900  +17.900  +0.688  +0.686  +0.0        +2.2
hr     tt_025C_1v80  scan_ring_out          -        -        -       -       -           -
hr     tt_025C_1v80  scan_stream_in         +5.954   +5.954   +0.099  +0.097  +0.0        +2.0
hr     tt_025C_1v80  scan_stream_out        -        -        -       -       -           -
hr     tt_025C_1v80  stream_in              +5.365   +5.365   -0.569  -0.571  +0.1        +2.1
hr     tt_025C_1v80  stream_out             +3.167   +3.166   +1.947  +1.946  +0.0        +2.1
hr     tt_025C_1v80  sys_rst_n/clk_sys      +14.100  +14.100  -1.340  -1.342  +0.0        +2.1
lr     ss_100C_1v60  converter              +8.538   +8.536   +0.209  +0.208  +0.1        +2.0
lr     ss_100C_1v60  ring_in                +14.123  +14.124  -0.329  -0.331  +0.4        +2.2
lr     ss_100C_1v60  ring_out               +15.067  +15.065  +2.676  +2.675  +0.0        +2.0
lr     ss_100C_1v60  ring_rst_n/clk_ring    +39.861  +39.862  -1.575  -1.577  +0.1        +2.1
lr     ss_100C_1v60  sample_rst_n/clk_hr    +5.346   +5.346   +4.627  +4.625  +0.1        +2.1
lr     ss_100C_1v60  sample_rst_n/clk_lr    +7.550   +7.550   -1.593  -1.596  +0.0        +2.4
lr     ss_100C_1v60  scan_in                +7.785   +7.783   -1.888  -1.889  +0.0        +2.2
lr     ss_100C_1v60  scan_out               -        -        -       -       -           -
lr     ss_100C_1v60  scan_ring_in           +17.023  +17.024  +1.374  +1.372  +0.2        +2.0
lr     ss_100C_1v60  scan_ring_out          -        -        -       -       -           -
lr     ss_100C_1v60  scan_stream_in         +5.604   +5.604   +0.302  +0.300  +0.3        +2.0
lr     ss_100C_1v60  scan_stream_out        -        -        -       -       -           -
lr     ss_100C_1v60  stream_in              +3.794   +3.794   -0.910  -0.913  +0.5        +2.5
lr     ss_100C_1v60  stream_out             -0.061   -0.063   +3.593  +3.593  +0.0        +2.0
lr     ss_100C_1v60  sys_rst_n/clk_sys      +15.094  +15.094  -2.470  -2.472  +0.0        +2.0
lr     ff_n40C_1v95  converter              +9.049   +9.048   +0.622  +0.620  +0.0        +2.0
lr     ff_n40C_1v95  ring_in                +17.430  +17.430  -0.202  -0.204  +0.0        +2.3
lr     ff_n40C_1v95  ring_out               +17.485  +17.485  +0.944  +0.942  +0.0        +2.0
lr     ff_n40C_1v95  ring_rst_n/clk_ring    +39.180  +39.181  -0.581  -0.584  +0.3        +2.3
lr     ff_n40C_1v95  sample_rst_n/clk_hr    +5.259   +5.259   +5.231  +5.228  +0.8        +2.7
lr     ff_n40C_1v95  sample_rst_n/clk_lr    +7.522   +7.523   -0.588  -0.590  +0.3        +2.0
lr     ff_n40C_1v95  scan_in                +7.728   +7.726   -0.737  -0.738  +0.1        +2.0
lr     ff_n40C_1v95  scan_out               -        -        -       -       -           -
lr     ff_n40C_1v95  scan_ring_in           +18.261  +18.261  +0.405  +0.403  +0.0        +2.1
lr     ff_n40C_1v95  scan_ring_out          -        -        -       -       -           -
lr     ff_n40C_1v95  scan_stream_in         +6.096   +6.096   +0.023  +0.021  +0.0        +2.0
lr     ff_n40C_1v95  scan_stream_out        -        -        -       -       -           -
lr     ff_n40C_1v95  stream_in              +6.053   +6.053   -0.411  -0.413  +0.0        +2.0
lr     ff_n40C_1v95  stream_out             +4.479   +4.479   +1.272  +1.271  +0.0        +2.0
lr     ff_n40C_1v95  sys_rst_n/clk_sys      +13.694  +13.694  -0.887  -0.889  +0.3        +2.3
lr     tt_025C_1v80  converter              +8.961   +8.960   +0.486  +0.484  +0.0        +2.0
lr     tt_025C_1v80  ring_in                +16.497  +16.497  -0.241  -0.243  +0.1        +2.1
lr     tt_025C_1v80  ring_out               +16.804  +16.803  +1.445  +1.444  +0.0        +2.0
lr     tt_025C_1v80  ring_rst_n/clk_ring    +39.380  +39.381  -0.864  -0.866  +0.1        +2.1
lr     tt_025C_1v80  sample_rst_n/clk_hr    +5.274   +5.274   +5.072  +5.070  +0.6        +2.6
lr     tt_025C_1v80  sample_rst_n/clk_lr    +7.519   +7.519   -0.881  -0.883  +0.2        +2.2
lr     tt_025C_1v80  scan_in                +7.797   +7.795   -1.077  -1.079  +0.0        +2.1
lr     tt_025C_1v80  scan_out               -        -        -       -       -           -
lr     tt_025C_1v80  scan_ring_in           +17.900  +17.900  +0.688  +0.686  +0.0        +2.2
lr     tt_025C_1v80  scan_ring_out          -        -        -       -       -           -
lr     tt_025C_1v80  scan_stream_in         +5.954   +5.954   +0.099  +0.097  +0.0        +2.0
lr     tt_025C_1v80  scan_stream_out        -        -        -       -       -           -
lr     tt_025C_1v80  stream_in              +5.365   +5.365   -0.569  -0.571  +0.1        +2.1
lr     tt_025C_1v80  stream_out             +3.167   +3.166   +1.947  +1.946  +0.0        +2.1
lr     tt_025C_1v80  sys_rst_n/clk_sys      +14.100  +14.100  -1.340  -1.342  +0.0        +2.1
shift  ss_100C_1v60  converter              +18.183  +18.182  -0.758  -0.760  +0.0        +2.0
shift  ss_100C_1v60  ring_in                +14.123  +14.124  -0.329  -0.331  +0.4        +2.2
shift  ss_100C_1v60  ring_out               +15.067  +15.065  +2.676  +2.675  +0.0        +2.0
shift  ss_100C_1v60  ring_rst_n/clk_ring    +37.577  +37.577  -1.575  -1.577  +0.1        +2.1
shift  ss_100C_1v60  sample_rst_n/scan_clk  +34.222  +34.222  -1.561  -1.563  +0.7        +2.0
shift  ss_100C_1v60  scan_in                +19.030  +19.028  -1.856  -1.856  +0.0        +2.0
shift  ss_100C_1v60  scan_out               +11.748  +11.747  +4.750  +4.749  +0.0        +2.0
shift  ss_100C_1v60  scan_ring_in           +17.023  +17.024  +1.374  +1.372  +0.2        +2.0
shift  ss_100C_1v60  scan_ring_out          +10.066  +10.065  +8.246  +8.246  +0.0        +2.0
shift  ss_100C_1v60  scan_stream_in         +5.604   +5.604   +0.302  +0.300  +0.3        +2.0
shift  ss_100C_1v60  scan_stream_out        +0.142   +0.141   +6.072  +6.071  +0.0        +2.0
shift  ss_100C_1v60  stream_in              +3.794   +3.794   -0.910  -0.913  +0.5        +2.5
shift  ss_100C_1v60  stream_out             -0.061   -0.063   +3.593  +3.593  +0.0        +2.0
shift  ss_100C_1v60  sys_rst_n/clk_sys      +13.658  +13.659  -2.470  -2.472  +0.1        +2.0
shift  ff_n40C_1v95  converter              +18.718  +18.717  -0.368  -0.370  +0.0        +2.0
shift  ff_n40C_1v95  ring_in                +17.430  +17.430  -0.202  -0.204  +0.0        +2.3
shift  ff_n40C_1v95  ring_out               +17.485  +17.485  +0.944  +0.942  +0.0        +2.0
shift  ff_n40C_1v95  ring_rst_n/clk_ring    +38.364  +38.364  -0.581  -0.584  +0.3        +2.3
shift  ff_n40C_1v95  sample_rst_n/scan_clk  +37.200  +37.201  -0.578  -0.580  +0.2        +2.0
shift  ff_n40C_1v95  scan_in                +18.996  +18.995  -0.727  -0.729  +0.0        +2.0
shift  ff_n40C_1v95  scan_out               +16.262  +16.262  +1.682  +1.681  +0.0        +2.1
shift  ff_n40C_1v95  scan_ring_in           +18.261  +18.261  +0.405  +0.403  +0.0        +2.1
shift  ff_n40C_1v95  scan_ring_out          +15.744  +15.744  +2.871  +2.870  +0.0        +2.0
shift  ff_n40C_1v95  scan_stream_in         +6.096   +6.096   +0.023  +0.021  +0.0        +2.0
shift  ff_n40C_1v95  scan_stream_out        +4.077   +4.076   +2.124  +2.123  +0.0        +2.1
shift  ff_n40C_1v95  stream_in              +6.053   +6.053   -0.411  -0.413  +0.0        +2.0
shift  ff_n40C_1v95  stream_out             +4.479   +4.479   +1.272  +1.271  +0.0        +2.0
shift  ff_n40C_1v95  sys_rst_n/clk_sys      +13.196  +13.196  -0.887  -0.889  +0.2        +2.3
shift  tt_025C_1v80  converter              +18.622  +18.621  -0.498  -0.499  +0.0        +2.0
shift  tt_025C_1v80  ring_in                +16.497  +16.497  -0.241  -0.243  +0.1        +2.1
shift  tt_025C_1v80  ring_out               +16.804  +16.803  +1.445  +1.444  +0.0        +2.0
shift  tt_025C_1v80  ring_rst_n/clk_ring    +38.141  +38.141  -0.864  -0.866  +0.1        +2.1
shift  tt_025C_1v80  sample_rst_n/scan_clk  +36.312  +36.312  -0.865  -0.867  +0.0        +2.0
shift  tt_025C_1v80  scan_in                +19.058  +19.056  -1.061  -1.062  +0.0        +2.0
shift  tt_025C_1v80  scan_out               +14.938  +14.937  +2.572  +2.571  +0.0        +2.1
shift  tt_025C_1v80  scan_ring_in           +17.900  +17.900  +0.688  +0.686  +0.0        +2.2
shift  tt_025C_1v80  scan_ring_out          +14.108  +14.107  +4.403  +4.402  +0.1        +2.0
shift  tt_025C_1v80  scan_stream_in         +5.954   +5.954   +0.099  +0.097  +0.0        +2.0
shift  tt_025C_1v80  scan_stream_out        +2.937   +2.936   +3.278  +3.276  +0.0        +2.0
shift  tt_025C_1v80  stream_in              +5.365   +5.365   -0.569  -0.571  +0.1        +2.1
shift  tt_025C_1v80  stream_out             +3.167   +3.166   +1.947  +1.946  +0.0        +2.1
shift  tt_025C_1v80  sys_rst_n/clk_sys      +13.333  +13.333  -1.340  -1.342  +0.0        +2.1
=====  ============  =====================  =======  =======  ======  ======  ==========  ===========
