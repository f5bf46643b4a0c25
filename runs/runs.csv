run,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,instance area um2 (standard cells and macros; at the top also the four bank outlines),standard-cell area um2 (the level alone)
P1,lsu_bank,route,-0.0622,-0.2403,,0,0,8999,3381
P1,caldera_lsu,place,-0.0615,-0.2542,,,,69550,
P2 nearest leaf,lsu_bank,clock,-0.0386,-0.1139,,,,9424,3806
P2 own buffer,lsu_bank,clock,-0.0387,-0.1142,,,,9173,3555
P3 adjust 0.25,lsu_bank,global_route,-0.0541,-0.1617,0.0107,144,,9260,3642
P3 adjust 0.15 M6 0,lsu_bank,global_route,-0.0507,-0.1507,0.0107,0,,9259,3641
P4 extraction read,lsu_bank,eco,-0.0359,-0.1058,0.0076,0,0,9262,3644
P5 registered enables,lsu_bank,eco,0.0162,0.0000,0.0082,0,0,9251,3633
P5 port buffers,lsu_bank,eco,0.0018,0.0000,0.0086,0,0,9301,3683
P5 hold margin 5,lsu_bank,eco,-0.0033,-0.0075,0.0080,0,0,9259,3641
P6 latest path,caldera_lsu,global_route,-0.1436,,0.0069,177,,70431,
P6 delay cells,caldera_lsu,global_route,-0.0494,-0.0494,0.0028,0,,71289,
P6 hold first,caldera_lsu,global_route,0.0195,0.0000,0.0035,0,,71391,
P7 core inset,caldera_lsu,route,0.0279,0.0000,0.0075,0,0,71391,
P5 fast port buffers,lsu_bank,eco,0.0135,0.0000,0.0066,0,0,9176,3558
P7 reserve 0.25 fast port banks,caldera_lsu,global_route,0.0261,0.0000,0.0065,overflow,,,
P7 reserve 0.15,caldera_lsu,route,0.0333,0.0000,0.0082,0,0,71208,
P9,lsu_bank,signoff,0.0245,0.0000,0.0033,0,0,9136,3518
P9,caldera_lsu,signoff,0.0103,0.0000,0.0080,0,0,70769,7080
P10 present flow,caldera_lsu,route,0.0158,0.0000,0.0053,0,0,70894,
P10 missed ends only,caldera_lsu,eco,0.0067,0.0000,0.0013,0,0,70362,
P11 centre tap no copies,caldera_lsu,eco,0.0270,0.0000,0.0022,0,0,70425,
P11 gate copies eco 2 ps,caldera_lsu,signoff slack,0.0493,0.0000,-0.0044,0,0,,
P11 kept,lsu_bank,signoff slack,0.0467,0.0000,0.0050,0,0,,
P11 kept,caldera_lsu,signoff slack,0.0234,0.0000,0.0025,0,0,,
release 1.0,lsu_bank,signoff,0.0467,0.0000,0.0050,0,0,8929,3311
release 1.0,caldera_lsu,signoff,0.0213,0.0000,0.0060,0,0,70417,6728
release 1.0.1,lsu_bank,signoff,0.0467,0.0000,0.0050,0,0,8929,3311
release 1.0.1,caldera_lsu,signoff,0.0424,0.0000,0.0048,0,0,70413,6724
release 1.1,lsu_bank,signoff,0.0452,0.0000,0.0037,0,0,8916,3298
release 1.1,caldera_lsu,signoff,0.0074,0.0000,0.0069,0,0,70442,6753
P13 metal ECO on release 1.1,caldera_lsu,signoff slack,0.0050,0.0000,0.0069,0,0,70442,6753
release 1.1.1,lsu_bank,signoff,0.0452,0.0000,0.0037,0,0,8916,3298
release 1.1.1,caldera_lsu,signoff,0.0050,0.0000,0.0069,0,0,70442,6753
P14 rebuild with the placer's pins,caldera_lsu,eco,0.0364,0.0000,0.0081,0,,70407,6718
P14 rebuild with release pins and full route repair,caldera_lsu,eco,0.0110,0.0000,0.0083,0,,71305,7616
P14 power recovery,lsu_bank,signoff,0.0178,0.0000,0.0051,0,0,9002,3384
P14 power recovery,caldera_lsu,signoff,0.0172,0.0000,0.0021,0,0,70316,6627
release 1.2,lsu_bank,signoff,0.0178,0.0000,0.0051,0,0,9002,3384
release 1.2,caldera_lsu,signoff,0.0172,0.0000,0.0021,0,0,70316,6627
P15 release 1.2 layout timed flat at 909 ps,caldera_lsu,flat timing,-0.0733,-46.6188,0.0060,,,,
P15 run A at 1.0 GHz,lsu_bank,signoff,0.0442,0.0000,0.0050,0,0,8986,3368
P15 run A at 1.1 GHz,lsu_bank,signoff,0.0442,0.0000,0.0050,0,0,8986,3368
P15 run A at 1.0 GHz,caldera_lsu,signoff,0.0487,0.0000,0.0068,0,0,70449,6760
P15 run A at 1.1 GHz,caldera_lsu,signoff,0.0016,0.0000,0.0068,0,0,70449,6760
P15 run B with read pointer copies,caldera_lsu,global_route,-0.0431,,-0.0172,44,,,
release 1.3 at 1.0 GHz,lsu_bank,signoff,0.0442,0.0000,0.0050,0,0,8986,3368
release 1.3 at 1.1 GHz,lsu_bank,signoff,0.0442,0.0000,0.0050,0,0,8986,3368
release 1.3 at 1.0 GHz,caldera_lsu,signoff,0.0487,0.0000,0.0068,0,0,70449,6760
release 1.3 at 1.1 GHz,caldera_lsu,signoff,0.0016,0.0000,0.0068,0,0,70449,6760
P16 first build (commit 418099d),caldera_lsu,eco,-0.0027,-0.0030,0.0080,0,,,
P16 candidate at 1.0 GHz (commit 66c002d),lsu_bank,signoff,0.0137,0.0000,0.0058,0,0,8974,3356
P16 candidate at 1.1 GHz (commit 66c002d),lsu_bank,signoff,0.0137,0.0000,0.0058,0,0,8974,3356
P16 candidate at 1.0 GHz (commit 66c002d),caldera_lsu,signoff,0.0490,0.0000,0.0075,0,0,69989,6300
P16 candidate at 1.1 GHz (commit 66c002d),caldera_lsu,signoff,0.0171,0.0000,0.0075,0,0,69989,6300
release 1.4 at 1.0 GHz,lsu_bank,signoff,0.0137,0.0000,0.0058,0,0,8974,3356
release 1.4 at 1.1 GHz,lsu_bank,signoff,0.0137,0.0000,0.0058,0,0,8974,3356
release 1.4 at 1.0 GHz,caldera_lsu,signoff,0.0490,0.0000,0.0075,0,0,69989,6300
release 1.4 at 1.1 GHz,caldera_lsu,signoff,0.0171,0.0000,0.0075,0,0,69989,6300
P17 at 1.0 GHz (commit ae35902),lsu_bank,signoff,0.0222,0.0000,0.0055,0,0,8955,3337
P17 at 1.1 GHz (commit ae35902),lsu_bank,signoff,0.0222,0.0000,0.0055,0,0,8955,3337
P17 figure checks at 1.0 GHz (commit 6e7247f),caldera_lsu,signoff,0.0330,0.0000,0.0051,0,,69890,6202
P17 figure checks at 1.1 GHz (commit 6e7247f),caldera_lsu,signoff,-0.0010,-0.0010,0.0051,0,,69890,6202
P18 buffers sized up at 1.1 GHz (figure checks),caldera_lsu,signoff,0.0016,0.0000,0.0051,0,,,
P18 ECO taken at 1.0 GHz (commit 6997542),caldera_lsu,signoff,0.0478,0.0000,0.0051,0,,69890,6202
P18 ECO taken at 1.1 GHz (commit 6997542),caldera_lsu,signoff,0.0160,0.0000,0.0051,0,,69890,6202
release 1.4.1 at 1.0 GHz,lsu_bank,signoff,0.0222,0.0000,0.0055,0,0,8955,3337
release 1.4.1 at 1.1 GHz,lsu_bank,signoff,0.0222,0.0000,0.0055,0,0,8955,3337
release 1.4.1 at 1.0 GHz,caldera_lsu,signoff,0.0478,0.0000,0.0051,0,0,69890,6202
release 1.4.1 at 1.1 GHz,caldera_lsu,signoff,0.0160,0.0000,0.0051,0,0,69890,6202
P19 figure checks at 1.0 GHz (release build of b2306d7),caldera_lsu,signoff,0.0633,0.0000,0.0076,0,,69863,6174
P19 figure checks at 1.1 GHz (release build of b2306d7),caldera_lsu,signoff,0.0313,0.0000,0.0076,0,,69863,6174
release 1.4.2 at 1.0 GHz,lsu_bank,signoff,0.0222,0.0000,0.0055,0,0,8955,3337
release 1.4.2 at 1.1 GHz,lsu_bank,signoff,0.0222,0.0000,0.0055,0,0,8955,3337
release 1.4.2 at 1.0 GHz,caldera_lsu,signoff,0.0633,0.0000,0.0076,0,0,69863,6174
release 1.4.2 at 1.1 GHz,caldera_lsu,signoff,0.0313,0.0000,0.0076,0,0,69863,6174
