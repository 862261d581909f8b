group	cell	master	x_um	y_um	use
00	spare_00_aoi	sky130_fd_sc_hd__a21oi_1	192.280	190.400	free
00	spare_00_flop	sky130_fd_sc_hd__sdfrtp_1	189.980	195.840	free
00	spare_00_inv0	sky130_fd_sc_hd__inv_1	189.980	193.120	free
00	spare_00_inv1	sky130_fd_sc_hd__inv_1	191.360	193.120	free
00	spare_00_mux	sky130_fd_sc_hd__mux2_1	189.980	187.680	free
00	spare_00_nand0	sky130_fd_sc_hd__nand2_1	188.600	193.120	free
00	spare_00_nand1	sky130_fd_sc_hd__nand2_1	192.740	193.120	free
00	spare_00_nor0	sky130_fd_sc_hd__nor2_1	187.220	193.120	free
00	spare_00_nor1	sky130_fd_sc_hd__nor2_1	188.140	190.400	free
00	spare_00_oai	sky130_fd_sc_hd__o21ai_0	194.120	193.120	free
00	spare_00_tie	sky130_fd_sc_hd__conb_1	190.440	190.400	free
01	spare_01_aoi	sky130_fd_sc_hd__a21oi_1	554.300	193.120	free
01	spare_01_flop	sky130_fd_sc_hd__sdfrtp_1	550.160	195.840	free
01	spare_01_inv0	sky130_fd_sc_hd__inv_1	550.160	193.120	free
01	spare_01_inv1	sky130_fd_sc_hd__inv_1	551.540	193.120	free
01	spare_01_mux	sky130_fd_sc_hd__mux2_1	553.380	190.400	free
01	spare_01_nand0	sky130_fd_sc_hd__nand2_1	548.780	193.120	free
01	spare_01_nand1	sky130_fd_sc_hd__nand2_1	552.920	193.120	free
01	spare_01_nor0	sky130_fd_sc_hd__nor2_1	547.400	193.120	free
01	spare_01_nor1	sky130_fd_sc_hd__nor2_1	552.000	190.400	free
01	spare_01_oai	sky130_fd_sc_hd__o21ai_0	550.160	187.680	free
01	spare_01_tie	sky130_fd_sc_hd__conb_1	550.160	190.400	free
02	spare_02_aoi	sky130_fd_sc_hd__a21oi_1	918.160	193.120	free
02	spare_02_flop	sky130_fd_sc_hd__sdfrtp_1	930.120	198.560	free
02	spare_02_inv0	sky130_fd_sc_hd__inv_1	911.720	190.400	free
02	spare_02_inv1	sky130_fd_sc_hd__inv_1	908.040	190.400	free
02	spare_02_mux	sky130_fd_sc_hd__mux2_1	909.880	182.240	free
02	spare_02_nand0	sky130_fd_sc_hd__nand2_1	913.100	190.400	free
02	spare_02_nand1	sky130_fd_sc_hd__nand2_1	914.480	190.400	free
02	spare_02_nor0	sky130_fd_sc_hd__nor2_1	915.860	190.400	free
02	spare_02_nor1	sky130_fd_sc_hd__nor2_1	905.740	195.840	free
02	spare_02_oai	sky130_fd_sc_hd__o21ai_0	910.340	193.120	free
02	spare_02_tie	sky130_fd_sc_hd__conb_1	909.880	190.400	free
03	spare_03_aoi	sky130_fd_sc_hd__a21oi_1	1270.060	187.680	free
03	spare_03_flop	sky130_fd_sc_hd__sdfrtp_1	1266.380	182.240	free
03	spare_03_inv0	sky130_fd_sc_hd__inv_1	1270.060	193.120	free
03	spare_03_inv1	sky130_fd_sc_hd__inv_1	1268.680	193.120	free
03	spare_03_mux	sky130_fd_sc_hd__mux2_1	1271.900	187.680	free
03	spare_03_nand0	sky130_fd_sc_hd__nand2_1	1271.440	193.120	free
03	spare_03_nand1	sky130_fd_sc_hd__nand2_1	1272.820	193.120	free
03	spare_03_nor0	sky130_fd_sc_hd__nor2_1	1267.300	193.120	free
03	spare_03_nor1	sky130_fd_sc_hd__nor2_1	1268.220	190.400	free
03	spare_03_oai	sky130_fd_sc_hd__o21ai_0	1270.060	195.840	free
03	spare_03_tie	sky130_fd_sc_hd__conb_1	1270.060	190.400	free
04	spare_04_aoi	sky130_fd_sc_hd__a21oi_1	1631.620	184.960	free
04	spare_04_flop	sky130_fd_sc_hd__sdfrtp_1	1630.240	146.880	free
04	spare_04_inv0	sky130_fd_sc_hd__inv_1	1630.700	193.120	free
04	spare_04_inv1	sky130_fd_sc_hd__inv_1	1632.080	193.120	free
04	spare_04_mux	sky130_fd_sc_hd__mux2_1	1630.240	198.560	free
04	spare_04_nand0	sky130_fd_sc_hd__nand2_1	1633.460	193.120	free
04	spare_04_nand1	sky130_fd_sc_hd__nand2_1	1627.020	193.120	free
04	spare_04_nor0	sky130_fd_sc_hd__nor2_1	1630.240	184.960	free
04	spare_04_nor1	sky130_fd_sc_hd__nor2_1	1635.760	195.840	free
04	spare_04_oai	sky130_fd_sc_hd__o21ai_0	1627.940	184.960	free
04	spare_04_tie	sky130_fd_sc_hd__conb_1	1630.240	190.400	free
05	spare_05_aoi	sky130_fd_sc_hd__a21oi_1	1991.340	195.840	free
05	spare_05_flop	sky130_fd_sc_hd__sdfrtp_1	1999.620	163.200	free
05	spare_05_inv0	sky130_fd_sc_hd__inv_1	1988.580	193.120	free
05	spare_05_inv1	sky130_fd_sc_hd__inv_1	1989.040	190.400	free
05	spare_05_mux	sky130_fd_sc_hd__mux2_1	1995.020	195.840	free
05	spare_05_nand0	sky130_fd_sc_hd__nand2_1	1987.200	193.120	free
05	spare_05_nand1	sky130_fd_sc_hd__nand2_1	1987.660	190.400	free
05	spare_05_nor0	sky130_fd_sc_hd__nor2_1	1995.020	193.120	free
05	spare_05_nor1	sky130_fd_sc_hd__nor2_1	1985.820	193.120	free
05	spare_05_oai	sky130_fd_sc_hd__o21ai_0	1993.180	195.840	free
05	spare_05_tie	sky130_fd_sc_hd__conb_1	1990.420	193.120	free
06	spare_06_aoi	sky130_fd_sc_hd__a21oi_1	2345.540	190.400	free
06	spare_06_flop	sky130_fd_sc_hd__sdfrtp_1	2358.420	195.840	free
06	spare_06_inv0	sky130_fd_sc_hd__inv_1	2348.760	193.120	free
06	spare_06_inv1	sky130_fd_sc_hd__inv_1	2347.380	193.120	free
06	spare_06_mux	sky130_fd_sc_hd__mux2_1	2350.600	184.960	free
06	spare_06_nand0	sky130_fd_sc_hd__nand2_1	2352.440	190.400	free
06	spare_06_nand1	sky130_fd_sc_hd__nand2_1	2348.760	190.400	free
06	spare_06_nor0	sky130_fd_sc_hd__nor2_1	2353.820	190.400	free
06	spare_06_nor1	sky130_fd_sc_hd__nor2_1	2355.200	190.400	free
06	spare_06_oai	sky130_fd_sc_hd__o21ai_0	2356.580	190.400	free
06	spare_06_tie	sky130_fd_sc_hd__conb_1	2350.600	190.400	free
07	spare_07_aoi	sky130_fd_sc_hd__a21oi_1	2705.260	193.120	free
07	spare_07_flop	sky130_fd_sc_hd__sdfrtp_1	2718.600	193.120	free
07	spare_07_inv0	sky130_fd_sc_hd__inv_1	2712.160	193.120	free
07	spare_07_inv1	sky130_fd_sc_hd__inv_1	2708.480	193.120	free
07	spare_07_mux	sky130_fd_sc_hd__mux2_1	2710.320	184.960	free
07	spare_07_nand0	sky130_fd_sc_hd__nand2_1	2713.540	193.120	free
07	spare_07_nand1	sky130_fd_sc_hd__nand2_1	2707.100	193.120	free
07	spare_07_nor0	sky130_fd_sc_hd__nor2_1	2708.020	190.400	free
07	spare_07_nor1	sky130_fd_sc_hd__nor2_1	2715.380	193.120	free
07	spare_07_oai	sky130_fd_sc_hd__o21ai_0	2716.760	193.120	free
07	spare_07_tie	sky130_fd_sc_hd__conb_1	2710.320	193.120	free
08	spare_08_aoi	sky130_fd_sc_hd__a21oi_1	3068.200	190.400	free
08	spare_08_flop	sky130_fd_sc_hd__sdfrtp_1	3070.500	195.840	free
08	spare_08_inv0	sky130_fd_sc_hd__inv_1	3070.500	193.120	free
08	spare_08_inv1	sky130_fd_sc_hd__inv_1	3071.880	193.120	free
08	spare_08_mux	sky130_fd_sc_hd__mux2_1	3075.560	193.120	free
08	spare_08_nand0	sky130_fd_sc_hd__nand2_1	3069.120	193.120	free
08	spare_08_nand1	sky130_fd_sc_hd__nand2_1	3072.340	190.400	free
08	spare_08_nor0	sky130_fd_sc_hd__nor2_1	3067.740	193.120	free
08	spare_08_nor1	sky130_fd_sc_hd__nor2_1	3074.180	193.120	free
08	spare_08_oai	sky130_fd_sc_hd__o21ai_0	3073.720	190.400	free
08	spare_08_tie	sky130_fd_sc_hd__conb_1	3070.500	190.400	free
09	spare_09_aoi	sky130_fd_sc_hd__a21oi_1	192.740	557.600	free
09	spare_09_flop	sky130_fd_sc_hd__sdfrtp_1	188.600	563.040	free
09	spare_09_inv0	sky130_fd_sc_hd__inv_1	189.980	557.600	free
09	spare_09_inv1	sky130_fd_sc_hd__inv_1	188.140	554.880	free
09	spare_09_mux	sky130_fd_sc_hd__mux2_1	191.360	552.160	free
09	spare_09_nand0	sky130_fd_sc_hd__nand2_1	192.280	554.880	free
09	spare_09_nand1	sky130_fd_sc_hd__nand2_1	191.360	557.600	free
09	spare_09_nor0	sky130_fd_sc_hd__nor2_1	188.600	557.600	free
09	spare_09_nor1	sky130_fd_sc_hd__nor2_1	189.980	552.160	free
09	spare_09_oai	sky130_fd_sc_hd__o21ai_0	186.300	554.880	free
09	spare_09_tie	sky130_fd_sc_hd__conb_1	190.440	554.880	free
10	spare_10_aoi	sky130_fd_sc_hd__a21oi_1	552.920	557.600	free
10	spare_10_flop	sky130_fd_sc_hd__sdfrtp_1	550.160	563.040	free
10	spare_10_inv0	sky130_fd_sc_hd__inv_1	552.000	554.880	free
10	spare_10_inv1	sky130_fd_sc_hd__inv_1	550.160	557.600	free
10	spare_10_mux	sky130_fd_sc_hd__mux2_1	551.540	552.160	free
10	spare_10_nand0	sky130_fd_sc_hd__nand2_1	551.540	557.600	free
10	spare_10_nand1	sky130_fd_sc_hd__nand2_1	548.780	557.600	free
10	spare_10_nor0	sky130_fd_sc_hd__nor2_1	550.160	552.160	free
10	spare_10_nor1	sky130_fd_sc_hd__nor2_1	553.380	554.880	free
10	spare_10_oai	sky130_fd_sc_hd__o21ai_0	546.480	554.880	free
10	spare_10_tie	sky130_fd_sc_hd__conb_1	550.160	554.880	free
11	spare_11_aoi	sky130_fd_sc_hd__a21oi_1	908.040	560.320	free
11	spare_11_flop	sky130_fd_sc_hd__sdfrtp_1	909.420	535.840	free
11	spare_11_inv0	sky130_fd_sc_hd__inv_1	908.040	554.880	read_bit1_id
11	spare_11_inv1	sky130_fd_sc_hd__inv_1	908.500	557.600	free
11	spare_11_mux	sky130_fd_sc_hd__mux2_1	916.780	554.880	free
11	spare_11_nand0	sky130_fd_sc_hd__nand2_1	909.880	552.160	free
11	spare_11_nand1	sky130_fd_sc_hd__nand2_1	908.500	552.160	free
11	spare_11_nor0	sky130_fd_sc_hd__nor2_1	909.880	560.320	read_bit1_id_n
11	spare_11_nor1	sky130_fd_sc_hd__nor2_1	911.260	560.320	free
11	spare_11_oai	sky130_fd_sc_hd__o21ai_0	906.660	552.160	free
11	spare_11_tie	sky130_fd_sc_hd__conb_1	909.880	554.880	free
12	spare_12_aoi	sky130_fd_sc_hd__a21oi_1	1264.080	554.880	free
12	spare_12_flop	sky130_fd_sc_hd__sdfrtp_1	1254.420	592.960	free
12	spare_12_inv0	sky130_fd_sc_hd__inv_1	1270.060	557.600	free
12	spare_12_inv1	sky130_fd_sc_hd__inv_1	1271.440	557.600	free
12	spare_12_mux	sky130_fd_sc_hd__mux2_1	1271.440	563.040	free
12	spare_12_nand0	sky130_fd_sc_hd__nand2_1	1268.220	554.880	free
12	spare_12_nand1	sky130_fd_sc_hd__nand2_1	1268.680	557.600	free
12	spare_12_nor0	sky130_fd_sc_hd__nor2_1	1266.840	554.880	free
12	spare_12_nor1	sky130_fd_sc_hd__nor2_1	1267.300	557.600	free
12	spare_12_oai	sky130_fd_sc_hd__o21ai_0	1269.600	563.040	free
12	spare_12_tie	sky130_fd_sc_hd__conb_1	1270.060	554.880	free
13	spare_13_aoi	sky130_fd_sc_hd__a21oi_1	1635.760	552.160	free
13	spare_13_flop	sky130_fd_sc_hd__sdfrtp_1	1666.580	552.160	free
13	spare_13_inv0	sky130_fd_sc_hd__inv_1	1626.100	554.880	free
13	spare_13_inv1	sky130_fd_sc_hd__inv_1	1629.780	549.440	free
13	spare_13_mux	sky130_fd_sc_hd__mux2_1	1632.080	563.040	free
13	spare_13_nand0	sky130_fd_sc_hd__nand2_1	1631.160	549.440	free
13	spare_13_nand1	sky130_fd_sc_hd__nand2_1	1628.400	549.440	free
13	spare_13_nor0	sky130_fd_sc_hd__nor2_1	1632.540	549.440	free
13	spare_13_nor1	sky130_fd_sc_hd__nor2_1	1633.920	549.440	free
13	spare_13_oai	sky130_fd_sc_hd__o21ai_0	1636.680	557.600	free
13	spare_13_tie	sky130_fd_sc_hd__conb_1	1631.160	552.160	free
14	spare_14_aoi	sky130_fd_sc_hd__a21oi_1	1995.020	552.160	free
14	spare_14_flop	sky130_fd_sc_hd__sdfrtp_1	2094.380	560.320	free
14	spare_14_inv0	sky130_fd_sc_hd__inv_1	1990.880	552.160	free
14	spare_14_inv1	sky130_fd_sc_hd__inv_1	1986.740	554.880	free
14	spare_14_mux	sky130_fd_sc_hd__mux2_1	1991.340	563.040	free
14	spare_14_nand0	sky130_fd_sc_hd__nand2_1	1992.260	552.160	free
14	spare_14_nand1	sky130_fd_sc_hd__nand2_1	1993.640	552.160	free
14	spare_14_nor0	sky130_fd_sc_hd__nor2_1	1984.440	554.880	free
14	spare_14_nor1	sky130_fd_sc_hd__nor2_1	1985.360	557.600	free
14	spare_14_oai	sky130_fd_sc_hd__o21ai_0	1990.420	557.600	free
14	spare_14_tie	sky130_fd_sc_hd__conb_1	1990.420	554.880	free
15	spare_15_aoi	sky130_fd_sc_hd__a21oi_1	2353.360	552.160	free
15	spare_15_flop	sky130_fd_sc_hd__sdfrtp_1	2352.440	544.000	free
15	spare_15_inv0	sky130_fd_sc_hd__inv_1	2348.760	554.880	free
15	spare_15_inv1	sky130_fd_sc_hd__inv_1	2350.600	552.160	free
15	spare_15_mux	sky130_fd_sc_hd__mux2_1	2356.580	557.600	free
15	spare_15_nand0	sky130_fd_sc_hd__nand2_1	2351.980	552.160	free
15	spare_15_nand1	sky130_fd_sc_hd__nand2_1	2349.220	552.160	free
15	spare_15_nor0	sky130_fd_sc_hd__nor2_1	2353.820	557.600	free
15	spare_15_nor1	sky130_fd_sc_hd__nor2_1	2350.600	560.320	free
15	spare_15_oai	sky130_fd_sc_hd__o21ai_0	2347.380	552.160	free
15	spare_15_tie	sky130_fd_sc_hd__conb_1	2350.600	554.880	free
16	spare_16_aoi	sky130_fd_sc_hd__a21oi_1	2710.320	552.160	free
16	spare_16_flop	sky130_fd_sc_hd__sdfrtp_1	2710.320	549.440	free
16	spare_16_inv0	sky130_fd_sc_hd__inv_1	2712.160	554.880	free
16	spare_16_inv1	sky130_fd_sc_hd__inv_1	2710.320	557.600	free
16	spare_16_mux	sky130_fd_sc_hd__mux2_1	2714.920	554.880	free
16	spare_16_nand0	sky130_fd_sc_hd__nand2_1	2711.700	557.600	free
16	spare_16_nand1	sky130_fd_sc_hd__nand2_1	2708.480	554.880	free
16	spare_16_nor0	sky130_fd_sc_hd__nor2_1	2708.940	557.600	free
16	spare_16_nor1	sky130_fd_sc_hd__nor2_1	2713.540	554.880	free
16	spare_16_oai	sky130_fd_sc_hd__o21ai_0	2713.080	557.600	free
16	spare_16_tie	sky130_fd_sc_hd__conb_1	2710.320	554.880	free
17	spare_17_aoi	sky130_fd_sc_hd__a21oi_1	3070.500	552.160	free
17	spare_17_flop	sky130_fd_sc_hd__sdfrtp_1	3074.180	557.600	free
17	spare_17_inv0	sky130_fd_sc_hd__inv_1	3072.340	554.880	free
17	spare_17_inv1	sky130_fd_sc_hd__inv_1	3070.500	557.600	free
17	spare_17_mux	sky130_fd_sc_hd__mux2_1	3075.100	554.880	free
17	spare_17_nand0	sky130_fd_sc_hd__nand2_1	3071.880	557.600	free
17	spare_17_nand1	sky130_fd_sc_hd__nand2_1	3068.660	554.880	free
17	spare_17_nor0	sky130_fd_sc_hd__nor2_1	3069.120	557.600	free
17	spare_17_nor1	sky130_fd_sc_hd__nor2_1	3073.720	554.880	free
17	spare_17_oai	sky130_fd_sc_hd__o21ai_0	3066.820	554.880	free
17	spare_17_tie	sky130_fd_sc_hd__conb_1	3070.500	554.880	free
18	spare_18_aoi	sky130_fd_sc_hd__a21oi_1	194.120	919.360	free
18	spare_18_flop	sky130_fd_sc_hd__sdfrtp_1	189.980	922.080	free
18	spare_18_inv0	sky130_fd_sc_hd__inv_1	189.980	919.360	free
18	spare_18_inv1	sky130_fd_sc_hd__inv_1	191.360	919.360	free
18	spare_18_mux	sky130_fd_sc_hd__mux2_1	189.980	913.920	free
18	spare_18_nand0	sky130_fd_sc_hd__nand2_1	188.140	919.360	free
18	spare_18_nand1	sky130_fd_sc_hd__nand2_1	192.740	919.360	free
18	spare_18_nor0	sky130_fd_sc_hd__nor2_1	186.760	919.360	free
18	spare_18_nor1	sky130_fd_sc_hd__nor2_1	191.820	916.640	free
18	spare_18_oai	sky130_fd_sc_hd__o21ai_0	187.680	916.640	free
18	spare_18_tie	sky130_fd_sc_hd__conb_1	189.980	916.640	free
19	spare_19_aoi	sky130_fd_sc_hd__a21oi_1	555.680	916.640	free
19	spare_19_flop	sky130_fd_sc_hd__sdfrtp_1	550.160	908.480	free
19	spare_19_inv0	sky130_fd_sc_hd__inv_1	551.080	919.360	free
19	spare_19_inv1	sky130_fd_sc_hd__inv_1	552.460	919.360	free
19	spare_19_mux	sky130_fd_sc_hd__mux2_1	544.180	919.360	free
19	spare_19_nand0	sky130_fd_sc_hd__nand2_1	553.840	919.360	free
19	spare_19_nand1	sky130_fd_sc_hd__nand2_1	555.220	919.360	free
19	spare_19_nor0	sky130_fd_sc_hd__nor2_1	551.540	913.920	free
19	spare_19_nor1	sky130_fd_sc_hd__nor2_1	552.920	913.920	free
19	spare_19_oai	sky130_fd_sc_hd__o21ai_0	548.780	919.360	free
19	spare_19_tie	sky130_fd_sc_hd__conb_1	550.160	916.640	free
20	spare_20_aoi	sky130_fd_sc_hd__a21oi_1	911.260	922.080	free
20	spare_20_flop	sky130_fd_sc_hd__sdfrtp_1	915.860	919.360	free
20	spare_20_inv0	sky130_fd_sc_hd__inv_1	911.720	919.360	free
20	spare_20_inv1	sky130_fd_sc_hd__inv_1	908.040	919.360	free
20	spare_20_mux	sky130_fd_sc_hd__mux2_1	909.880	913.920	free
20	spare_20_nand0	sky130_fd_sc_hd__nand2_1	913.100	919.360	free
20	spare_20_nand1	sky130_fd_sc_hd__nand2_1	914.480	919.360	free
20	spare_20_nor0	sky130_fd_sc_hd__nor2_1	913.100	916.640	free
20	spare_20_nor1	sky130_fd_sc_hd__nor2_1	909.880	922.080	free
20	spare_20_oai	sky130_fd_sc_hd__o21ai_0	908.040	922.080	free
20	spare_20_tie	sky130_fd_sc_hd__conb_1	909.880	919.360	free
21	spare_21_aoi	sky130_fd_sc_hd__a21oi_1	2355.660	916.640	free
21	spare_21_flop	sky130_fd_sc_hd__sdfrtp_1	2354.280	897.600	free
21	spare_21_inv0	sky130_fd_sc_hd__inv_1	2350.600	922.080	free
21	spare_21_inv1	sky130_fd_sc_hd__inv_1	2351.980	922.080	free
21	spare_21_mux	sky130_fd_sc_hd__mux2_1	2344.160	916.640	free
21	spare_21_nand0	sky130_fd_sc_hd__nand2_1	2349.220	922.080	free
21	spare_21_nand1	sky130_fd_sc_hd__nand2_1	2347.840	922.080	free
21	spare_21_nor0	sky130_fd_sc_hd__nor2_1	2349.220	913.920	free
21	spare_21_nor1	sky130_fd_sc_hd__nor2_1	2346.460	922.080	free
21	spare_21_oai	sky130_fd_sc_hd__o21ai_0	2348.300	916.640	free
21	spare_21_tie	sky130_fd_sc_hd__conb_1	2350.600	916.640	free
22	spare_22_aoi	sky130_fd_sc_hd__a21oi_1	2713.080	913.920	free
22	spare_22_flop	sky130_fd_sc_hd__sdfrtp_1	2713.080	924.800	free
22	spare_22_inv0	sky130_fd_sc_hd__inv_1	2713.080	919.360	free
22	spare_22_inv1	sky130_fd_sc_hd__inv_1	2714.460	919.360	free
22	spare_22_mux	sky130_fd_sc_hd__mux2_1	2708.480	924.800	free
22	spare_22_nand0	sky130_fd_sc_hd__nand2_1	2710.320	913.920	free
22	spare_22_nand1	sky130_fd_sc_hd__nand2_1	2715.840	919.360	free
22	spare_22_nor0	sky130_fd_sc_hd__nor2_1	2708.940	913.920	free
22	spare_22_nor1	sky130_fd_sc_hd__nor2_1	2717.220	919.360	free
22	spare_22_oai	sky130_fd_sc_hd__o21ai_0	2708.020	919.360	free
22	spare_22_tie	sky130_fd_sc_hd__conb_1	2710.320	919.360	free
23	spare_23_aoi	sky130_fd_sc_hd__a21oi_1	3074.640	919.360	free
23	spare_23_flop	sky130_fd_sc_hd__sdfrtp_1	3070.500	922.080	free
23	spare_23_inv0	sky130_fd_sc_hd__inv_1	3070.040	919.360	free
23	spare_23_inv1	sky130_fd_sc_hd__inv_1	3071.880	919.360	free
23	spare_23_mux	sky130_fd_sc_hd__mux2_1	3073.720	916.640	free
23	spare_23_nand0	sky130_fd_sc_hd__nand2_1	3068.660	919.360	free
23	spare_23_nand1	sky130_fd_sc_hd__nand2_1	3073.260	919.360	free
23	spare_23_nor0	sky130_fd_sc_hd__nor2_1	3067.280	919.360	free
23	spare_23_nor1	sky130_fd_sc_hd__nor2_1	3072.340	916.640	free
23	spare_23_oai	sky130_fd_sc_hd__o21ai_0	3068.200	916.640	free
23	spare_23_tie	sky130_fd_sc_hd__conb_1	3070.500	916.640	free
