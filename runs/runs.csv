run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
P01,decoder,place,-295.2,-543369,,,,10888,before 75d7b89
P02,splicer,place,-956.3,-229288,,,,211609,before 75d7b89
P03,splicer,place,-960.3,-197687,,,,211181,before 75d7b89
P04,splicer,place,-925.3,-228197,,0,,217941,before 75d7b89
P05,splicer,place,-751.0,-76822,,0,,218013,before 75d7b89
P06,encoder,place,-65.5,-20127,,0,,22820,before 75d7b89
P07,encoder,place,-74.2,-31383,,123,,22845,before 75d7b89
P08,encoder,place,-2.2,-4.1,,0,,22472,3984109
P09,decoder,place,12.3,0.0,,0,,11527,3984109
P10,encoder,power,,,,,,,3984109
P11,splicer,synth,,,,,,,3984109
P12,splicer,place,-612.8,-33763,,0,,214704,3984109
P13,encoder,place,-59.5,-1895.5,,0,,22475,6a3c9a4
P14,decoder,place,12.2,0.0,,0,,11492,6a3c9a4
P15,encoder,place,20.3,0.0,,0,,22200,8c99f87
P16,decoder,place,28.9,0.0,,0,,11424,8c99f87
P17,splicer,place,-226.2,-623.4,,0,,215735,8c99f87
P18,splicer,place,10.5,0.0,,0,,216081,95c19a7
P19,encoder,place,20.3,0.0,,0,,22200,734ce32
P20,decoder,place,26.4,0.0,,0,,11468,734ce32
P21,splicer,place,16.7,0.0,,0,,216263,734ce32
P22,encoder,place,10.3,0.0,,0,,22142,aed8b90
P23,decoder,place,36.9,0.0,,0,,11477,aed8b90
P24,splicer,place,22.2,0.0,,0,,216016,aed8b90
P25,decoder,final,0.1,0.0,-15.7,0,0,11675,26f3b4b (RVT tree)
P26,encoder,final,-19.1,-687.6,-20.3,0,0,22469,26f3b4b (RVT tree)
P27,decoder,final,1.5,0.0,1.2,0,0,11701,764d428
P28,encoder,final,3.5,0.0,-8.1,0,0,22427,764d428
P29,splicer,cts,-61.6,-504.9,-349.0,,,,26f3b4b (one tree, stopped)
P30,splicer,final,-11.8,-43.8,-97.3,0,0,,26f3b4b (clock branches)
P31,splicer,final,-30.0,-125.2,-59.0,0,0,216430,764d428
P32,splicer,final,-23.5,-181.7,2.1,0,0,216688,c149e49
P33,splicer,final,-6.4,-6.4,0.6,0,0,218565,116aaa7
P34,splicer,final,2.0,0.0,2.2,0,0,217511,ac6332f
P35,encoder,final,2.4,0.0,2.9,6,0,22471,492af1b
P35,decoder,final,3.5,0.0,2.3,1,0,11771,60d867c
P36,encoder,final,0.7,0.0,1.6,3,0,22481,ab0bbb0
P36,splicer,final,-6.4,-14.7,5.6,9,0,217414,ab0bbb0
R1,decoder,final,3.5,0.0,2.3,1,0,11771,c075911 (release 1.0, layout of P35.3)
R1,encoder,final,0.7,0.0,1.6,3,0,22481,c075911 (release 1.0, layout of P36.7)
R1,splicer,final,-6.4,-14.7,5.6,9,0,217414,c075911 (release 1.0, layout of P36.7)
P37.1,splicer,final,-30.3,-104.5,3.0,,0,217933,212a50b without the west channel
P37.2,splicer,final,5.0,0.0,2.6,,0,,212a50b
P37.3,splicer,final,-8.5,-25.7,2.2,,0,217032,961d98d
P37.4,splicer,final,9.2,0.0,2.5,,0,217757,fbb8c67
P37.5,splicer,final,0.3,0.0,2.5,,0,217803,b084c7d
P37.6,splicer,final,10.1,0.0,7.4,,0,218143,dd6d1bf
P38.1,encoder,final,-5.3,,-20.3,,0,,67f7971 with the minimums from P37.6
P38.1,decoder,final,0.6,,-28.9,,0,,67f7971 with the minimums from P37.6
P38.2,encoder,final,1.3,0.0,4.2,,0,22488,8de93fc
P38.2,decoder,final,2.7,0.0,0.4,,0,11915,8de93fc
P38.2,splicer,final,2.6,0.0,2.3,,0,217973,8de93fc
P38.3,decoder,final,0.2,0.0,1.1,,0,12386,1d18756 decoder RTL 2acd03a and staging macro moved
P38.4,encoder,final,-0.8,,-9.1,,0,22505,7c9ae2f
P38.4,decoder,final,-3.0,,-4.6,,0,12295,7c9ae2f
P38.5,encoder,final,-1.1,,-4.1,,0,22507,f51dcad
P38.5,decoder,final,0.7,0.0,0.9,,0,12293,f51dcad
P38.6,encoder,final,1.6,0.0,-3.2,,0,,uncommitted trial state with encoder vin -30 ps
P38.7,encoder,final,1.0,0.0,-0.2,,0,,uncommitted trial state with the encoder's outputs padded
P38.8,encoder,final,1.0,0.0,1.1,,0,,e3122eb
P38.8,splicer,final,27.0,0.0,2.2,,0,,e3122eb
P38.9,encoder,final,1.6,0.0,1.7,,0,22498,5bae04b
P38.9,splicer,final,8.1,0.0,7.4,,0,217137,5bae04b
P39.1,encoder,final,1.6,0.0,1.7,,0,22498,54e6040 rebuilt on a new machine
P39.1,decoder,final,0.7,0.0,0.9,,0,12293,54e6040 rebuilt on a new machine
P39.1,splicer,final,9.3,0.0,2.5,,0,217498,54e6040 with the east channel and register port constraints of b833b67
P39.2,splicer,final,9.0,0.0,2.5,,0,217498,dfa5553 (shift stage pads); flat shift hold -6.6
P40,encoder,final,-8.1,-329.8,-3.4,,0,22513,dfa5553 with encoder RTL 4b4adb1 and decoder RTL 6574c3e
P40,decoder,final,-0.2,-0.2,1.7,,0,12371,dfa5553 with encoder RTL 4b4adb1 and decoder RTL 6574c3e
P40,splicer,final,8.3,0.0,2.3,,0,218486,dfa5553 with encoder RTL 4b4adb1 and decoder RTL 6574c3e
P41.1,encoder,final,-0.2,-0.2,-0.6,,0,22558,4838132 (repair stage)
P41.1,decoder,final,-0.2,-0.2,1.7,,0,12369,4838132 (repair stage)
P41.1,splicer,final,-9.8,,12.3,,0,217498,4838132 (repair stage)
P41.2,encoder,final,-0.2,-0.2,-0.6,,0,22558,uncommitted trial state with hold buffers traded
P41.2,decoder,final,0.5,0.0,1.7,,0,12369,uncommitted trial state with hold buffers traded
P41.2,splicer,final,-24.1,,6.2,,0,,uncommitted trial state with every branch balanced on routed wires
P41.3,splicer,final,-29.9,,4.0,,0,,uncommitted trial state with the partitions' branch balanced on global routes
P41.4,splicer,final,9.3,0.0,5.7,,0,217174,b319bbc
P42.1,decoder,final,0.1,0.0,-0.3,,0,12363,uncommitted trial state with hold aim 2 ps on RTL 7f0c222
P42.2,decoder,final,-1.5,-2.6,0.4,,0,,uncommitted trial state with vout_ready taken 25 ps late
P42.3,decoder,final,0.1,0.0,-0.3,,0,12363,5ed9cf5
P42.4,splicer,final,0.3,0.0,8.4,,0,,uncommitted trial state with the encoder on its own clock branch and the decoder of P42.2
P42.5,splicer,final,12.1,0.0,3.0,,0,217654,uncommitted trial state with the encoder on its own clock branch
P42.6,splicer,final,12.1,0.0,3.0,,0,217678,562c5dc
P43.1,decoder,final,0.2,0.0,1.0,,0,12430,dc6bd3e
P43.2,splicer,final,8.2,0.0,3.0,,0,218269,dc6bd3e
P44.1,decoder,final,2.0,0.0,2.0,,0,12623,de11bdf with the final stage's threshold swaps of 38119b7 (-3.2 before the swaps)
P44.2,splicer,final,3.4,0.0,2.4,,0,217327,uncommitted trial state with the channels between macros blocked during the tree only
P44.3,splicer,final,4.2,0.0,2.3,,0,217313,38119b7; flat minimums of encoder cfg_* rst_n scan_in outside budget
P44.4,splicer,final,4.0,0.0,2.3,,0,217389,593c716
P44.5,splicer,final,8.4,0.0,15.1,,0,218010,401514d
P45.1,splicer,final,10.1,0.0,14.0,,0,218006,f834251; worst TT clock-pin slew 45.5 ps on the router's extraction (P44.5 rebuilt: 62.1 ps)
