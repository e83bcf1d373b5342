.. Tables of build/eco1/spares/LEVEL.rst (checks/spare_table.py, make eco1-spares) of run C-6; run C-7 gave the same tables.

``svr_lane``:

The ECO uses 6 spare gates of svr_lane. The distance is the one that the ECO's list gives from the spare to the cell it joins.

=======  =================  =====================  ====================  =============  =============
Cluster  Cell               Master                 Function              Joins          Distance (um)
=======  =================  =====================  ====================  =============  =============
004      ``spare_004_inv``  ``INVx2_ASAP7_75t_L``  inverts dec_data[0]   ``output162``  13.53
003      ``spare_003_inv``  ``INVx2_ASAP7_75t_L``  inverts dec_data[2]   ``output166``  31.89
009      ``spare_009_inv``  ``INVx2_ASAP7_75t_L``  inverts dec_data[4]   ``output168``  17.15
026      ``spare_026_inv``  ``INVx2_ASAP7_75t_L``  inverts dec_data[6]   ``output170``  34.96
008      ``spare_008_inv``  ``INVx2_ASAP7_75t_L``  inverts dec_data[8]   ``output172``  37.13
014      ``spare_014_inv``  ``INVx2_ASAP7_75t_L``  inverts dec_data[10]  ``output163``  38.48
=======  =================  =====================  ====================  =============  =============

A spare is left while every input is on its cluster's tie net.

=====  =======================  ======  ====  ====
Kind   Master                   Placed  Used  Left
=====  =======================  ======  ====  ====
inv    ``INVx2_ASAP7_75t_L``    27      6     21
buf    ``BUFx4_ASAP7_75t_L``    27      0     27
nand2  ``NAND2x1_ASAP7_75t_L``  27      0     27
nor2   ``NOR2x1_ASAP7_75t_L``   27      0     27
aoi22  ``AOI22x1_ASAP7_75t_L``  27      0     27
oai22  ``OAI22x1_ASAP7_75t_L``  27      0     27
xor2   ``XOR2x1_ASAP7_75t_L``   27      0     27
mux2   ``AO22x1_ASAP7_75t_L``   27      0     27
all                             216     6     210
=====  =======================  ======  ====  ====

``svr``:

The ECO uses 19 spare gates of svr. The distance is the one that the ECO's list gives from the spare to the cell it joins.

=======  ===================  =======================  ====================================  =========================================  =============
Cluster  Cell                 Master                   Function                              Joins                                      Distance (um)
=======  ===================  =======================  ====================================  =========================================  =============
058      ``spare_058_nand2``  ``NAND2x1_ASAP7_75t_L``  state bit 2 or 1 set                  ``u_axi_regs.state\[1\]$_DFFE_PP_``        38.58
057      ``spare_057_nor2``   ``NOR2x1_ASAP7_75t_L``   state is EXEC                         ``u_axi_regs.state\[0\]$_DFFE_PP_``        38.64
057      ``spare_057_nand2``  ``NAND2x1_ASAP7_75t_L``  next state bits 2 and 0 not both set  ``u_axi_regs.state\[2\]$_DFFE_PP_``        39.53
058      ``spare_058_nor2``   ``NOR2x1_ASAP7_75t_L``   next state is RESPOND                 ``u_axi_regs.state\[1\]$_DFFE_PP_``        38.42
060      ``spare_060_inv``    ``INVx2_ASAP7_75t_L``    access is a write                     ``u_axi_regs.op_write$_DFFE_PP_``          37.50
055      ``spare_055_mux2``   ``AO22x1_ASAP7_75t_L``   write address bits 4 and 2 low        ``u_axi_regs.aw_addr\[2\]$_DFFE_PP_``      42.93
057      ``spare_057_inv``    ``INVx2_ASAP7_75t_L``    read address bit 2                    ``u_axi_regs.ar_addr\[2\]$_DFFE_PP_``      42.23
060      ``spare_060_nor2``   ``NOR2x1_ASAP7_75t_L``   read address bit 4 high, bit 2 low    ``u_axi_regs.ar_addr\[4\]$_DFFE_PP_``      45.50
057      ``spare_057_mux2``   ``AO22x1_ASAP7_75t_L``   access hits a new error               ``u_axi_regs.op_write$_DFFE_PP_``          39.26
058      ``spare_058_mux2``   ``AO22x1_ASAP7_75t_L``   access in EXEC hits a new error       ``u_axi_regs.response_error$_DFFE_PP_``    40.07
045      ``spare_045_mux2``   ``AO22x1_ASAP7_75t_L``   response error next state             ``u_axi_regs.response_error$_DFFE_PP_``    40.50
060      ``spare_060_nand2``  ``NAND2x1_ASAP7_75t_L``  read address bit 4 or 3 set           ``u_axi_regs.ar_addr\[3\]$_DFFE_PP_``      38.18
056      ``spare_056_nor2``   ``NOR2x1_ASAP7_75t_L``   read address of ID                    ``u_axi_regs.ar_addr\[2\]$_DFFE_PP_``      44.44
054      ``spare_054_mux2``   ``AO22x1_ASAP7_75t_L``   read in EXEC                          ``u_axi_regs.s_axi_rdata\[0\]$_DFFE_PP_``  42.50
056      ``spare_056_nand2``  ``NAND2x1_ASAP7_75t_L``  not a read of ID in EXEC              ``u_axi_regs.s_axi_rdata\[0\]$_DFFE_PP_``  43.93
055      ``spare_055_nor2``   ``NOR2x1_ASAP7_75t_L``   read of ID in EXEC without an error   ``u_axi_regs.s_axi_rdata\[0\]$_DFFE_PP_``  44.20
044      ``spare_044_mux2``   ``AO22x1_ASAP7_75t_L``   read of ID finishes                   ``u_axi_regs.s_axi_rdata\[1\]$_DFFE_PP_``  42.23
054      ``spare_054_xor2``   ``XOR2x1_ASAP7_75t_L``   read data bit 1 next state            ``u_axi_regs.s_axi_rdata\[1\]$_DFFE_PP_``  39.01
055      ``spare_055_xor2``   ``XOR2x1_ASAP7_75t_L``   read data bit 0 next state            ``u_axi_regs.s_axi_rdata\[0\]$_DFFE_PP_``  41.77
=======  ===================  =======================  ====================================  =========================================  =============

A spare is left while every input is on its cluster's tie net.

=====  =======================  ======  ====  ====
Kind   Master                   Placed  Used  Left
=====  =======================  ======  ====  ====
inv    ``INVx2_ASAP7_75t_L``    76      2     74
buf    ``BUFx4_ASAP7_75t_L``    76      0     76
nand2  ``NAND2x1_ASAP7_75t_L``  76      4     72
nor2   ``NOR2x1_ASAP7_75t_L``   76      5     71
aoi22  ``AOI22x1_ASAP7_75t_L``  76      0     76
oai22  ``OAI22x1_ASAP7_75t_L``  76      0     76
xor2   ``XOR2x1_ASAP7_75t_L``   76      2     74
mux2   ``AO22x1_ASAP7_75t_L``   76      6     70
all                             608     19    589
=====  =======================  ======  ====  ====

