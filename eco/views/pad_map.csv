pad,side,place,signal,instance,type,drive_ma,bond_x_um,bond_y_um
1,south,1,scan_in[0],u_pad_scan_in_0,input,,410.000,105.000
2,south,2,VSS,u_pad_vss_south_0,core VSS,,540.000,105.000
3,south,3,scan_in[1],u_pad_scan_in_1,input,,670.000,105.000
4,south,4,scan_in[2],u_pad_scan_in_2,input,,800.000,105.000
5,south,5,IOVSS,u_pad_iovss_south_0,I/O VSS,,930.000,105.000
6,south,6,VDD,u_pad_vdd_south_0,core VDD,,1060.000,105.000
7,south,7,core_clk,u_pad_core_clk,input,,1190.000,105.000
8,south,8,rst_n,u_pad_rst_n,input,,1320.000,105.000
9,south,9,test_mode,u_pad_test_mode,input,,1450.000,105.000
10,south,10,scan_en,u_pad_scan_en,input,,1580.000,105.000
11,south,11,scan_out[0],u_pad_scan_out_0,output,16,1710.000,105.000
12,south,12,VSS,u_pad_vss_south_1,core VSS,,1840.000,105.000
13,south,13,scan_out[1],u_pad_scan_out_1,output,16,1970.000,105.000
14,south,14,scan_out[2],u_pad_scan_out_2,output,16,2100.000,105.000
15,east,1,wf_clk,u_pad_wf_clk,output,16,2408.000,410.000
16,east,2,wf_frame,u_pad_wf_frame,output,16,2408.000,540.000
17,east,3,wf_data[7],u_pad_wf_data_7,output,16,2408.000,670.000
18,east,4,VDD,u_pad_vdd_east_0,core VDD,,2408.000,800.000
19,east,5,wf_data[6],u_pad_wf_data_6,output,16,2408.000,930.000
20,east,6,wf_data[5],u_pad_wf_data_5,output,16,2408.000,1060.000
21,east,7,IOVDD,u_pad_iovdd_east_0,I/O VDD,,2408.000,1190.000
22,east,8,wf_data[4],u_pad_wf_data_4,output,16,2408.000,1320.000
23,east,9,wf_data[3],u_pad_wf_data_3,output,16,2408.000,1450.000
24,east,10,IOVSS,u_pad_iovss_east_0,I/O VSS,,2408.000,1580.000
25,east,11,wf_data[2],u_pad_wf_data_2,output,16,2408.000,1710.000
26,east,12,VSS,u_pad_vss_east_0,core VSS,,2408.000,1840.000
27,east,13,wf_data[1],u_pad_wf_data_1,output,16,2408.000,1970.000
28,east,14,wf_data[0],u_pad_wf_data_0,output,16,2408.000,2100.000
29,north,1,IOVDD,u_pad_iovdd_north_2,I/O VDD,,2100.000,2408.000
30,north,2,VSS,u_pad_vss_north_1,core VSS,,1970.000,2408.000
31,north,3,IOVSS,u_pad_iovss_north_1,I/O VSS,,1840.000,2408.000
32,north,4,host_irq,u_pad_host_irq,output,16,1710.000,2408.000
33,north,5,VDD,u_pad_vdd_north_1,core VDD,,1580.000,2408.000
34,north,6,IOVDD,u_pad_iovdd_north_1,I/O VDD,,1450.000,2408.000
35,north,7,spi_miso,u_pad_spi_miso,output,16,1320.000,2408.000
36,north,8,spi_mosi,u_pad_spi_mosi,input,,1190.000,2408.000
37,north,9,VSS,u_pad_vss_north_0,core VSS,,1060.000,2408.000
38,north,10,spi_cs_n,u_pad_spi_cs_n,input,,930.000,2408.000
39,north,11,spi_sck,u_pad_spi_sck,input,,800.000,2408.000
40,north,12,IOVSS,u_pad_iovss_north_0,I/O VSS,,670.000,2408.000
41,north,13,VDD,u_pad_vdd_north_0,core VDD,,540.000,2408.000
42,north,14,IOVDD,u_pad_iovdd_north_0,I/O VDD,,410.000,2408.000
43,west,1,VDD,u_pad_vdd_west_1,core VDD,,105.000,2100.000
44,west,2,smp_ref_q[0],u_pad_smp_ref_q_0,input,,105.000,1970.000
45,west,3,smp_ref_q[1],u_pad_smp_ref_q_1,input,,105.000,1840.000
46,west,4,IOVSS,u_pad_iovss_west_0,I/O VSS,,105.000,1710.000
47,west,5,smp_ref_i[0],u_pad_smp_ref_i_0,input,,105.000,1580.000
48,west,6,smp_ref_i[1],u_pad_smp_ref_i_1,input,,105.000,1450.000
49,west,7,VSS,u_pad_vss_west_0,core VSS,,105.000,1320.000
50,west,8,smp_clk,u_pad_smp_clk,input,,105.000,1190.000
51,west,9,smp_dir_q[0],u_pad_smp_dir_q_0,input,,105.000,1060.000
52,west,10,smp_dir_q[1],u_pad_smp_dir_q_1,input,,105.000,930.000
53,west,11,IOVDD,u_pad_iovdd_west_0,I/O VDD,,105.000,800.000
54,west,12,smp_dir_i[0],u_pad_smp_dir_i_0,input,,105.000,670.000
55,west,13,smp_dir_i[1],u_pad_smp_dir_i_1,input,,105.000,540.000
56,west,14,VDD,u_pad_vdd_west_0,core VDD,,105.000,410.000
