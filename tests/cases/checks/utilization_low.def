VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 140000 ) ;
ROW ROW_0 CoreSite 20160 20000 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 23780 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 27560 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 31340 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 35120 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 38900 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 42680 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 46460 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 50240 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 54020 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 57800 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 61580 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20160 65360 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20160 69140 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20160 72920 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20160 76700 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20160 80480 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20160 84260 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20160 88040 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20160 91820 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20160 95600 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20160 99380 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20160 103160 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20160 106940 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20160 110720 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20160 114500 FS DO 208 BY 1 STEP 480 0 ;
COMPONENTS 440 ;
    - _0000_ sg13g2_nand2_1 + PLACED ( 20160 20000 ) N ;
    - _0001_ sg13g2_nand2_1 + PLACED ( 22080 20000 ) N ;
    - _0002_ sg13g2_nand2_1 + PLACED ( 24000 20000 ) N ;
    - _0003_ sg13g2_nand2_1 + PLACED ( 25920 20000 ) N ;
    - _0004_ sg13g2_nand2_1 + PLACED ( 27840 20000 ) N ;
    - _0005_ sg13g2_nand2_1 + PLACED ( 29760 20000 ) N ;
    - _0006_ sg13g2_nand2_1 + PLACED ( 31680 20000 ) N ;
    - _0007_ sg13g2_nand2_1 + PLACED ( 33600 20000 ) N ;
    - _0008_ sg13g2_nand2_1 + PLACED ( 35520 20000 ) N ;
    - _0009_ sg13g2_nand2_1 + PLACED ( 37440 20000 ) N ;
    - _0010_ sg13g2_nand2_1 + PLACED ( 39360 20000 ) N ;
    - _0011_ sg13g2_nand2_1 + PLACED ( 41280 20000 ) N ;
    - _0012_ sg13g2_nand2_1 + PLACED ( 43200 20000 ) N ;
    - _0013_ sg13g2_nand2_1 + PLACED ( 45120 20000 ) N ;
    - _0014_ sg13g2_nand2_1 + PLACED ( 47040 20000 ) N ;
    - _0015_ sg13g2_nand2_1 + PLACED ( 48960 20000 ) N ;
    - _0016_ sg13g2_nand2_1 + PLACED ( 50880 20000 ) N ;
    - _0017_ sg13g2_nand2_1 + PLACED ( 52800 20000 ) N ;
    - _0018_ sg13g2_nand2_1 + PLACED ( 54720 20000 ) N ;
    - _0019_ sg13g2_nand2_1 + PLACED ( 56640 20000 ) N ;
    - _0020_ sg13g2_nand2_1 + PLACED ( 58560 20000 ) N ;
    - _0021_ sg13g2_nand2_1 + PLACED ( 60480 20000 ) N ;
    - _0022_ sg13g2_nand2_1 + PLACED ( 62400 20000 ) N ;
    - _0023_ sg13g2_nand2_1 + PLACED ( 64320 20000 ) N ;
    - _0024_ sg13g2_nand2_1 + PLACED ( 66240 20000 ) N ;
    - _0025_ sg13g2_nand2_1 + PLACED ( 68160 20000 ) N ;
    - _0026_ sg13g2_nand2_1 + PLACED ( 70080 20000 ) N ;
    - _0027_ sg13g2_nand2_1 + PLACED ( 72000 20000 ) N ;
    - _0028_ sg13g2_nand2_1 + PLACED ( 73920 20000 ) N ;
    - _0029_ sg13g2_nand2_1 + PLACED ( 75840 20000 ) N ;
    - _0030_ sg13g2_nand2_1 + PLACED ( 77760 20000 ) N ;
    - _0031_ sg13g2_nand2_1 + PLACED ( 79680 20000 ) N ;
    - _0032_ sg13g2_nand2_1 + PLACED ( 81600 20000 ) N ;
    - _0033_ sg13g2_nand2_1 + PLACED ( 83520 20000 ) N ;
    - _0034_ sg13g2_nand2_1 + PLACED ( 85440 20000 ) N ;
    - _0035_ sg13g2_nand2_1 + PLACED ( 87360 20000 ) N ;
    - _0036_ sg13g2_nand2_1 + PLACED ( 89280 20000 ) N ;
    - _0037_ sg13g2_nand2_1 + PLACED ( 91200 20000 ) N ;
    - _0038_ sg13g2_nand2_1 + PLACED ( 93120 20000 ) N ;
    - _0039_ sg13g2_nand2_1 + PLACED ( 95040 20000 ) N ;
    - _0040_ sg13g2_nand2_1 + PLACED ( 96960 20000 ) N ;
    - _0041_ sg13g2_nand2_1 + PLACED ( 98880 20000 ) N ;
    - _0042_ sg13g2_nand2_1 + PLACED ( 100800 20000 ) N ;
    - _0043_ sg13g2_nand2_1 + PLACED ( 102720 20000 ) N ;
    - _0044_ sg13g2_nand2_1 + PLACED ( 104640 20000 ) N ;
    - _0045_ sg13g2_nand2_1 + PLACED ( 106560 20000 ) N ;
    - _0046_ sg13g2_nand2_1 + PLACED ( 108480 20000 ) N ;
    - _0047_ sg13g2_nand2_1 + PLACED ( 110400 20000 ) N ;
    - _0048_ sg13g2_nand2_1 + PLACED ( 112320 20000 ) N ;
    - _0049_ sg13g2_nand2_1 + PLACED ( 114240 20000 ) N ;
    - _0050_ sg13g2_nand2_1 + PLACED ( 20160 23780 ) N ;
    - _0051_ sg13g2_nand2_1 + PLACED ( 22080 23780 ) N ;
    - _0052_ sg13g2_nand2_1 + PLACED ( 24000 23780 ) N ;
    - _0053_ sg13g2_nand2_1 + PLACED ( 25920 23780 ) N ;
    - _0054_ sg13g2_nand2_1 + PLACED ( 27840 23780 ) N ;
    - _0055_ sg13g2_nand2_1 + PLACED ( 29760 23780 ) N ;
    - _0056_ sg13g2_nand2_1 + PLACED ( 31680 23780 ) N ;
    - _0057_ sg13g2_nand2_1 + PLACED ( 33600 23780 ) N ;
    - _0058_ sg13g2_nand2_1 + PLACED ( 35520 23780 ) N ;
    - _0059_ sg13g2_nand2_1 + PLACED ( 37440 23780 ) N ;
    - _0060_ sg13g2_nand2_1 + PLACED ( 39360 23780 ) N ;
    - _0061_ sg13g2_nand2_1 + PLACED ( 41280 23780 ) N ;
    - _0062_ sg13g2_nand2_1 + PLACED ( 43200 23780 ) N ;
    - _0063_ sg13g2_nand2_1 + PLACED ( 45120 23780 ) N ;
    - _0064_ sg13g2_nand2_1 + PLACED ( 47040 23780 ) N ;
    - _0065_ sg13g2_nand2_1 + PLACED ( 48960 23780 ) N ;
    - _0066_ sg13g2_nand2_1 + PLACED ( 50880 23780 ) N ;
    - _0067_ sg13g2_nand2_1 + PLACED ( 52800 23780 ) N ;
    - _0068_ sg13g2_nand2_1 + PLACED ( 54720 23780 ) N ;
    - _0069_ sg13g2_nand2_1 + PLACED ( 56640 23780 ) N ;
    - _0070_ sg13g2_nand2_1 + PLACED ( 58560 23780 ) N ;
    - _0071_ sg13g2_nand2_1 + PLACED ( 60480 23780 ) N ;
    - _0072_ sg13g2_nand2_1 + PLACED ( 62400 23780 ) N ;
    - _0073_ sg13g2_nand2_1 + PLACED ( 64320 23780 ) N ;
    - _0074_ sg13g2_nand2_1 + PLACED ( 66240 23780 ) N ;
    - _0075_ sg13g2_nand2_1 + PLACED ( 68160 23780 ) N ;
    - _0076_ sg13g2_nand2_1 + PLACED ( 70080 23780 ) N ;
    - _0077_ sg13g2_nand2_1 + PLACED ( 72000 23780 ) N ;
    - _0078_ sg13g2_nand2_1 + PLACED ( 73920 23780 ) N ;
    - _0079_ sg13g2_nand2_1 + PLACED ( 75840 23780 ) N ;
    - _0080_ sg13g2_nand2_1 + PLACED ( 77760 23780 ) N ;
    - _0081_ sg13g2_nand2_1 + PLACED ( 79680 23780 ) N ;
    - _0082_ sg13g2_nand2_1 + PLACED ( 81600 23780 ) N ;
    - _0083_ sg13g2_nand2_1 + PLACED ( 83520 23780 ) N ;
    - _0084_ sg13g2_nand2_1 + PLACED ( 85440 23780 ) N ;
    - _0085_ sg13g2_nand2_1 + PLACED ( 87360 23780 ) N ;
    - _0086_ sg13g2_nand2_1 + PLACED ( 89280 23780 ) N ;
    - _0087_ sg13g2_nand2_1 + PLACED ( 91200 23780 ) N ;
    - _0088_ sg13g2_nand2_1 + PLACED ( 93120 23780 ) N ;
    - _0089_ sg13g2_nand2_1 + PLACED ( 95040 23780 ) N ;
    - _0090_ sg13g2_nand2_1 + PLACED ( 96960 23780 ) N ;
    - _0091_ sg13g2_nand2_1 + PLACED ( 98880 23780 ) N ;
    - _0092_ sg13g2_nand2_1 + PLACED ( 100800 23780 ) N ;
    - _0093_ sg13g2_nand2_1 + PLACED ( 102720 23780 ) N ;
    - _0094_ sg13g2_nand2_1 + PLACED ( 104640 23780 ) N ;
    - _0095_ sg13g2_nand2_1 + PLACED ( 106560 23780 ) N ;
    - _0096_ sg13g2_nand2_1 + PLACED ( 108480 23780 ) N ;
    - _0097_ sg13g2_nand2_1 + PLACED ( 110400 23780 ) N ;
    - _0098_ sg13g2_nand2_1 + PLACED ( 112320 23780 ) N ;
    - _0099_ sg13g2_nand2_1 + PLACED ( 114240 23780 ) N ;
    - _0100_ sg13g2_nand2_1 + PLACED ( 20160 27560 ) N ;
    - _0101_ sg13g2_nand2_1 + PLACED ( 22080 27560 ) N ;
    - _0102_ sg13g2_nand2_1 + PLACED ( 24000 27560 ) N ;
    - _0103_ sg13g2_nand2_1 + PLACED ( 25920 27560 ) N ;
    - _0104_ sg13g2_nand2_1 + PLACED ( 27840 27560 ) N ;
    - _0105_ sg13g2_nand2_1 + PLACED ( 29760 27560 ) N ;
    - _0106_ sg13g2_nand2_1 + PLACED ( 31680 27560 ) N ;
    - _0107_ sg13g2_nand2_1 + PLACED ( 33600 27560 ) N ;
    - _0108_ sg13g2_nand2_1 + PLACED ( 35520 27560 ) N ;
    - _0109_ sg13g2_nand2_1 + PLACED ( 37440 27560 ) N ;
    - _0110_ sg13g2_nand2_1 + PLACED ( 39360 27560 ) N ;
    - _0111_ sg13g2_nand2_1 + PLACED ( 41280 27560 ) N ;
    - _0112_ sg13g2_nand2_1 + PLACED ( 43200 27560 ) N ;
    - _0113_ sg13g2_nand2_1 + PLACED ( 45120 27560 ) N ;
    - _0114_ sg13g2_nand2_1 + PLACED ( 47040 27560 ) N ;
    - _0115_ sg13g2_nand2_1 + PLACED ( 48960 27560 ) N ;
    - _0116_ sg13g2_nand2_1 + PLACED ( 50880 27560 ) N ;
    - _0117_ sg13g2_nand2_1 + PLACED ( 52800 27560 ) N ;
    - _0118_ sg13g2_nand2_1 + PLACED ( 54720 27560 ) N ;
    - _0119_ sg13g2_nand2_1 + PLACED ( 56640 27560 ) N ;
    - _0120_ sg13g2_nand2_1 + PLACED ( 58560 27560 ) N ;
    - _0121_ sg13g2_nand2_1 + PLACED ( 60480 27560 ) N ;
    - _0122_ sg13g2_nand2_1 + PLACED ( 62400 27560 ) N ;
    - _0123_ sg13g2_nand2_1 + PLACED ( 64320 27560 ) N ;
    - _0124_ sg13g2_nand2_1 + PLACED ( 66240 27560 ) N ;
    - _0125_ sg13g2_nand2_1 + PLACED ( 68160 27560 ) N ;
    - _0126_ sg13g2_nand2_1 + PLACED ( 70080 27560 ) N ;
    - _0127_ sg13g2_nand2_1 + PLACED ( 72000 27560 ) N ;
    - _0128_ sg13g2_nand2_1 + PLACED ( 73920 27560 ) N ;
    - _0129_ sg13g2_nand2_1 + PLACED ( 75840 27560 ) N ;
    - _0130_ sg13g2_nand2_1 + PLACED ( 77760 27560 ) N ;
    - _0131_ sg13g2_nand2_1 + PLACED ( 79680 27560 ) N ;
    - _0132_ sg13g2_nand2_1 + PLACED ( 81600 27560 ) N ;
    - _0133_ sg13g2_nand2_1 + PLACED ( 83520 27560 ) N ;
    - _0134_ sg13g2_nand2_1 + PLACED ( 85440 27560 ) N ;
    - _0135_ sg13g2_nand2_1 + PLACED ( 87360 27560 ) N ;
    - _0136_ sg13g2_nand2_1 + PLACED ( 89280 27560 ) N ;
    - _0137_ sg13g2_nand2_1 + PLACED ( 91200 27560 ) N ;
    - _0138_ sg13g2_nand2_1 + PLACED ( 93120 27560 ) N ;
    - _0139_ sg13g2_nand2_1 + PLACED ( 95040 27560 ) N ;
    - _0140_ sg13g2_nand2_1 + PLACED ( 96960 27560 ) N ;
    - _0141_ sg13g2_nand2_1 + PLACED ( 98880 27560 ) N ;
    - _0142_ sg13g2_nand2_1 + PLACED ( 100800 27560 ) N ;
    - _0143_ sg13g2_nand2_1 + PLACED ( 102720 27560 ) N ;
    - _0144_ sg13g2_nand2_1 + PLACED ( 104640 27560 ) N ;
    - _0145_ sg13g2_nand2_1 + PLACED ( 106560 27560 ) N ;
    - _0146_ sg13g2_nand2_1 + PLACED ( 108480 27560 ) N ;
    - _0147_ sg13g2_nand2_1 + PLACED ( 110400 27560 ) N ;
    - _0148_ sg13g2_nand2_1 + PLACED ( 112320 27560 ) N ;
    - _0149_ sg13g2_nand2_1 + PLACED ( 114240 27560 ) N ;
    - _0150_ sg13g2_nand2_1 + PLACED ( 20160 31340 ) N ;
    - _0151_ sg13g2_nand2_1 + PLACED ( 22080 31340 ) N ;
    - _0152_ sg13g2_nand2_1 + PLACED ( 24000 31340 ) N ;
    - _0153_ sg13g2_nand2_1 + PLACED ( 25920 31340 ) N ;
    - _0154_ sg13g2_nand2_1 + PLACED ( 27840 31340 ) N ;
    - _0155_ sg13g2_nand2_1 + PLACED ( 29760 31340 ) N ;
    - _0156_ sg13g2_nand2_1 + PLACED ( 31680 31340 ) N ;
    - _0157_ sg13g2_nand2_1 + PLACED ( 33600 31340 ) N ;
    - _0158_ sg13g2_nand2_1 + PLACED ( 35520 31340 ) N ;
    - _0159_ sg13g2_nand2_1 + PLACED ( 37440 31340 ) N ;
    - _0160_ sg13g2_nand2_1 + PLACED ( 39360 31340 ) N ;
    - _0161_ sg13g2_nand2_1 + PLACED ( 41280 31340 ) N ;
    - _0162_ sg13g2_nand2_1 + PLACED ( 43200 31340 ) N ;
    - _0163_ sg13g2_nand2_1 + PLACED ( 45120 31340 ) N ;
    - _0164_ sg13g2_nand2_1 + PLACED ( 47040 31340 ) N ;
    - _0165_ sg13g2_nand2_1 + PLACED ( 48960 31340 ) N ;
    - _0166_ sg13g2_nand2_1 + PLACED ( 50880 31340 ) N ;
    - _0167_ sg13g2_nand2_1 + PLACED ( 52800 31340 ) N ;
    - _0168_ sg13g2_nand2_1 + PLACED ( 54720 31340 ) N ;
    - _0169_ sg13g2_nand2_1 + PLACED ( 56640 31340 ) N ;
    - _0170_ sg13g2_nand2_1 + PLACED ( 58560 31340 ) N ;
    - _0171_ sg13g2_nand2_1 + PLACED ( 60480 31340 ) N ;
    - _0172_ sg13g2_nand2_1 + PLACED ( 62400 31340 ) N ;
    - _0173_ sg13g2_nand2_1 + PLACED ( 64320 31340 ) N ;
    - _0174_ sg13g2_nand2_1 + PLACED ( 66240 31340 ) N ;
    - _0175_ sg13g2_nand2_1 + PLACED ( 68160 31340 ) N ;
    - _0176_ sg13g2_nand2_1 + PLACED ( 70080 31340 ) N ;
    - _0177_ sg13g2_nand2_1 + PLACED ( 72000 31340 ) N ;
    - _0178_ sg13g2_nand2_1 + PLACED ( 73920 31340 ) N ;
    - _0179_ sg13g2_nand2_1 + PLACED ( 75840 31340 ) N ;
    - _0180_ sg13g2_nand2_1 + PLACED ( 77760 31340 ) N ;
    - _0181_ sg13g2_nand2_1 + PLACED ( 79680 31340 ) N ;
    - _0182_ sg13g2_nand2_1 + PLACED ( 81600 31340 ) N ;
    - _0183_ sg13g2_nand2_1 + PLACED ( 83520 31340 ) N ;
    - _0184_ sg13g2_nand2_1 + PLACED ( 85440 31340 ) N ;
    - _0185_ sg13g2_nand2_1 + PLACED ( 87360 31340 ) N ;
    - _0186_ sg13g2_nand2_1 + PLACED ( 89280 31340 ) N ;
    - _0187_ sg13g2_nand2_1 + PLACED ( 91200 31340 ) N ;
    - _0188_ sg13g2_nand2_1 + PLACED ( 93120 31340 ) N ;
    - _0189_ sg13g2_nand2_1 + PLACED ( 95040 31340 ) N ;
    - _0190_ sg13g2_nand2_1 + PLACED ( 96960 31340 ) N ;
    - _0191_ sg13g2_nand2_1 + PLACED ( 98880 31340 ) N ;
    - _0192_ sg13g2_nand2_1 + PLACED ( 100800 31340 ) N ;
    - _0193_ sg13g2_nand2_1 + PLACED ( 102720 31340 ) N ;
    - _0194_ sg13g2_nand2_1 + PLACED ( 104640 31340 ) N ;
    - _0195_ sg13g2_nand2_1 + PLACED ( 106560 31340 ) N ;
    - _0196_ sg13g2_nand2_1 + PLACED ( 108480 31340 ) N ;
    - _0197_ sg13g2_nand2_1 + PLACED ( 110400 31340 ) N ;
    - _0198_ sg13g2_nand2_1 + PLACED ( 112320 31340 ) N ;
    - _0199_ sg13g2_nand2_1 + PLACED ( 114240 31340 ) N ;
    - _0200_ sg13g2_nand2_1 + PLACED ( 20160 35120 ) N ;
    - _0201_ sg13g2_nand2_1 + PLACED ( 22080 35120 ) N ;
    - _0202_ sg13g2_nand2_1 + PLACED ( 24000 35120 ) N ;
    - _0203_ sg13g2_nand2_1 + PLACED ( 25920 35120 ) N ;
    - _0204_ sg13g2_nand2_1 + PLACED ( 27840 35120 ) N ;
    - _0205_ sg13g2_nand2_1 + PLACED ( 29760 35120 ) N ;
    - _0206_ sg13g2_nand2_1 + PLACED ( 31680 35120 ) N ;
    - _0207_ sg13g2_nand2_1 + PLACED ( 33600 35120 ) N ;
    - _0208_ sg13g2_nand2_1 + PLACED ( 35520 35120 ) N ;
    - _0209_ sg13g2_nand2_1 + PLACED ( 37440 35120 ) N ;
    - _0210_ sg13g2_nand2_1 + PLACED ( 39360 35120 ) N ;
    - _0211_ sg13g2_nand2_1 + PLACED ( 41280 35120 ) N ;
    - _0212_ sg13g2_nand2_1 + PLACED ( 43200 35120 ) N ;
    - _0213_ sg13g2_nand2_1 + PLACED ( 45120 35120 ) N ;
    - _0214_ sg13g2_nand2_1 + PLACED ( 47040 35120 ) N ;
    - _0215_ sg13g2_nand2_1 + PLACED ( 48960 35120 ) N ;
    - _0216_ sg13g2_nand2_1 + PLACED ( 50880 35120 ) N ;
    - _0217_ sg13g2_nand2_1 + PLACED ( 52800 35120 ) N ;
    - _0218_ sg13g2_nand2_1 + PLACED ( 54720 35120 ) N ;
    - _0219_ sg13g2_nand2_1 + PLACED ( 56640 35120 ) N ;
    - _0220_ sg13g2_nand2_1 + PLACED ( 58560 35120 ) N ;
    - _0221_ sg13g2_nand2_1 + PLACED ( 60480 35120 ) N ;
    - _0222_ sg13g2_nand2_1 + PLACED ( 62400 35120 ) N ;
    - _0223_ sg13g2_nand2_1 + PLACED ( 64320 35120 ) N ;
    - _0224_ sg13g2_nand2_1 + PLACED ( 66240 35120 ) N ;
    - _0225_ sg13g2_nand2_1 + PLACED ( 68160 35120 ) N ;
    - _0226_ sg13g2_nand2_1 + PLACED ( 70080 35120 ) N ;
    - _0227_ sg13g2_nand2_1 + PLACED ( 72000 35120 ) N ;
    - _0228_ sg13g2_nand2_1 + PLACED ( 73920 35120 ) N ;
    - _0229_ sg13g2_nand2_1 + PLACED ( 75840 35120 ) N ;
    - _0230_ sg13g2_nand2_1 + PLACED ( 77760 35120 ) N ;
    - _0231_ sg13g2_nand2_1 + PLACED ( 79680 35120 ) N ;
    - _0232_ sg13g2_nand2_1 + PLACED ( 81600 35120 ) N ;
    - _0233_ sg13g2_nand2_1 + PLACED ( 83520 35120 ) N ;
    - _0234_ sg13g2_nand2_1 + PLACED ( 85440 35120 ) N ;
    - _0235_ sg13g2_nand2_1 + PLACED ( 87360 35120 ) N ;
    - _0236_ sg13g2_nand2_1 + PLACED ( 89280 35120 ) N ;
    - _0237_ sg13g2_nand2_1 + PLACED ( 91200 35120 ) N ;
    - _0238_ sg13g2_nand2_1 + PLACED ( 93120 35120 ) N ;
    - _0239_ sg13g2_nand2_1 + PLACED ( 95040 35120 ) N ;
    - _0240_ sg13g2_nand2_1 + PLACED ( 96960 35120 ) N ;
    - _0241_ sg13g2_nand2_1 + PLACED ( 98880 35120 ) N ;
    - _0242_ sg13g2_nand2_1 + PLACED ( 100800 35120 ) N ;
    - _0243_ sg13g2_nand2_1 + PLACED ( 102720 35120 ) N ;
    - _0244_ sg13g2_nand2_1 + PLACED ( 104640 35120 ) N ;
    - _0245_ sg13g2_nand2_1 + PLACED ( 106560 35120 ) N ;
    - _0246_ sg13g2_nand2_1 + PLACED ( 108480 35120 ) N ;
    - _0247_ sg13g2_nand2_1 + PLACED ( 110400 35120 ) N ;
    - _0248_ sg13g2_nand2_1 + PLACED ( 112320 35120 ) N ;
    - _0249_ sg13g2_nand2_1 + PLACED ( 114240 35120 ) N ;
    - _0250_ sg13g2_nand2_1 + PLACED ( 20160 38900 ) N ;
    - _0251_ sg13g2_nand2_1 + PLACED ( 22080 38900 ) N ;
    - _0252_ sg13g2_nand2_1 + PLACED ( 24000 38900 ) N ;
    - _0253_ sg13g2_nand2_1 + PLACED ( 25920 38900 ) N ;
    - _0254_ sg13g2_nand2_1 + PLACED ( 27840 38900 ) N ;
    - _0255_ sg13g2_nand2_1 + PLACED ( 29760 38900 ) N ;
    - _0256_ sg13g2_nand2_1 + PLACED ( 31680 38900 ) N ;
    - _0257_ sg13g2_nand2_1 + PLACED ( 33600 38900 ) N ;
    - _0258_ sg13g2_nand2_1 + PLACED ( 35520 38900 ) N ;
    - _0259_ sg13g2_nand2_1 + PLACED ( 37440 38900 ) N ;
    - _0260_ sg13g2_nand2_1 + PLACED ( 39360 38900 ) N ;
    - _0261_ sg13g2_nand2_1 + PLACED ( 41280 38900 ) N ;
    - _0262_ sg13g2_nand2_1 + PLACED ( 43200 38900 ) N ;
    - _0263_ sg13g2_nand2_1 + PLACED ( 45120 38900 ) N ;
    - _0264_ sg13g2_nand2_1 + PLACED ( 47040 38900 ) N ;
    - _0265_ sg13g2_nand2_1 + PLACED ( 48960 38900 ) N ;
    - _0266_ sg13g2_nand2_1 + PLACED ( 50880 38900 ) N ;
    - _0267_ sg13g2_nand2_1 + PLACED ( 52800 38900 ) N ;
    - _0268_ sg13g2_nand2_1 + PLACED ( 54720 38900 ) N ;
    - _0269_ sg13g2_nand2_1 + PLACED ( 56640 38900 ) N ;
    - _0270_ sg13g2_nand2_1 + PLACED ( 58560 38900 ) N ;
    - _0271_ sg13g2_nand2_1 + PLACED ( 60480 38900 ) N ;
    - _0272_ sg13g2_nand2_1 + PLACED ( 62400 38900 ) N ;
    - _0273_ sg13g2_nand2_1 + PLACED ( 64320 38900 ) N ;
    - _0274_ sg13g2_nand2_1 + PLACED ( 66240 38900 ) N ;
    - _0275_ sg13g2_nand2_1 + PLACED ( 68160 38900 ) N ;
    - _0276_ sg13g2_nand2_1 + PLACED ( 70080 38900 ) N ;
    - _0277_ sg13g2_nand2_1 + PLACED ( 72000 38900 ) N ;
    - _0278_ sg13g2_nand2_1 + PLACED ( 73920 38900 ) N ;
    - _0279_ sg13g2_nand2_1 + PLACED ( 75840 38900 ) N ;
    - _0280_ sg13g2_nand2_1 + PLACED ( 77760 38900 ) N ;
    - _0281_ sg13g2_nand2_1 + PLACED ( 79680 38900 ) N ;
    - _0282_ sg13g2_nand2_1 + PLACED ( 81600 38900 ) N ;
    - _0283_ sg13g2_nand2_1 + PLACED ( 83520 38900 ) N ;
    - _0284_ sg13g2_nand2_1 + PLACED ( 85440 38900 ) N ;
    - _0285_ sg13g2_nand2_1 + PLACED ( 87360 38900 ) N ;
    - _0286_ sg13g2_nand2_1 + PLACED ( 89280 38900 ) N ;
    - _0287_ sg13g2_nand2_1 + PLACED ( 91200 38900 ) N ;
    - _0288_ sg13g2_nand2_1 + PLACED ( 93120 38900 ) N ;
    - _0289_ sg13g2_nand2_1 + PLACED ( 95040 38900 ) N ;
    - _0290_ sg13g2_nand2_1 + PLACED ( 96960 38900 ) N ;
    - _0291_ sg13g2_nand2_1 + PLACED ( 98880 38900 ) N ;
    - _0292_ sg13g2_nand2_1 + PLACED ( 100800 38900 ) N ;
    - _0293_ sg13g2_nand2_1 + PLACED ( 102720 38900 ) N ;
    - _0294_ sg13g2_nand2_1 + PLACED ( 104640 38900 ) N ;
    - _0295_ sg13g2_nand2_1 + PLACED ( 106560 38900 ) N ;
    - _0296_ sg13g2_nand2_1 + PLACED ( 108480 38900 ) N ;
    - _0297_ sg13g2_nand2_1 + PLACED ( 110400 38900 ) N ;
    - _0298_ sg13g2_nand2_1 + PLACED ( 112320 38900 ) N ;
    - _0299_ sg13g2_nand2_1 + PLACED ( 114240 38900 ) N ;
    - _0300_ sg13g2_nand2_1 + PLACED ( 20160 42680 ) N ;
    - _0301_ sg13g2_nand2_1 + PLACED ( 22080 42680 ) N ;
    - _0302_ sg13g2_nand2_1 + PLACED ( 24000 42680 ) N ;
    - _0303_ sg13g2_nand2_1 + PLACED ( 25920 42680 ) N ;
    - _0304_ sg13g2_nand2_1 + PLACED ( 27840 42680 ) N ;
    - _0305_ sg13g2_nand2_1 + PLACED ( 29760 42680 ) N ;
    - _0306_ sg13g2_nand2_1 + PLACED ( 31680 42680 ) N ;
    - _0307_ sg13g2_nand2_1 + PLACED ( 33600 42680 ) N ;
    - _0308_ sg13g2_nand2_1 + PLACED ( 35520 42680 ) N ;
    - _0309_ sg13g2_nand2_1 + PLACED ( 37440 42680 ) N ;
    - _0310_ sg13g2_nand2_1 + PLACED ( 39360 42680 ) N ;
    - _0311_ sg13g2_nand2_1 + PLACED ( 41280 42680 ) N ;
    - _0312_ sg13g2_nand2_1 + PLACED ( 43200 42680 ) N ;
    - _0313_ sg13g2_nand2_1 + PLACED ( 45120 42680 ) N ;
    - _0314_ sg13g2_nand2_1 + PLACED ( 47040 42680 ) N ;
    - _0315_ sg13g2_nand2_1 + PLACED ( 48960 42680 ) N ;
    - _0316_ sg13g2_nand2_1 + PLACED ( 50880 42680 ) N ;
    - _0317_ sg13g2_nand2_1 + PLACED ( 52800 42680 ) N ;
    - _0318_ sg13g2_nand2_1 + PLACED ( 54720 42680 ) N ;
    - _0319_ sg13g2_nand2_1 + PLACED ( 56640 42680 ) N ;
    - _0320_ sg13g2_nand2_1 + PLACED ( 58560 42680 ) N ;
    - _0321_ sg13g2_nand2_1 + PLACED ( 60480 42680 ) N ;
    - _0322_ sg13g2_nand2_1 + PLACED ( 62400 42680 ) N ;
    - _0323_ sg13g2_nand2_1 + PLACED ( 64320 42680 ) N ;
    - _0324_ sg13g2_nand2_1 + PLACED ( 66240 42680 ) N ;
    - _0325_ sg13g2_nand2_1 + PLACED ( 68160 42680 ) N ;
    - _0326_ sg13g2_nand2_1 + PLACED ( 70080 42680 ) N ;
    - _0327_ sg13g2_nand2_1 + PLACED ( 72000 42680 ) N ;
    - _0328_ sg13g2_nand2_1 + PLACED ( 73920 42680 ) N ;
    - _0329_ sg13g2_nand2_1 + PLACED ( 75840 42680 ) N ;
    - _0330_ sg13g2_nand2_1 + PLACED ( 77760 42680 ) N ;
    - _0331_ sg13g2_nand2_1 + PLACED ( 79680 42680 ) N ;
    - _0332_ sg13g2_nand2_1 + PLACED ( 81600 42680 ) N ;
    - _0333_ sg13g2_nand2_1 + PLACED ( 83520 42680 ) N ;
    - _0334_ sg13g2_nand2_1 + PLACED ( 85440 42680 ) N ;
    - _0335_ sg13g2_nand2_1 + PLACED ( 87360 42680 ) N ;
    - _0336_ sg13g2_nand2_1 + PLACED ( 89280 42680 ) N ;
    - _0337_ sg13g2_nand2_1 + PLACED ( 91200 42680 ) N ;
    - _0338_ sg13g2_nand2_1 + PLACED ( 93120 42680 ) N ;
    - _0339_ sg13g2_nand2_1 + PLACED ( 95040 42680 ) N ;
    - _0340_ sg13g2_nand2_1 + PLACED ( 96960 42680 ) N ;
    - _0341_ sg13g2_nand2_1 + PLACED ( 98880 42680 ) N ;
    - _0342_ sg13g2_nand2_1 + PLACED ( 100800 42680 ) N ;
    - _0343_ sg13g2_nand2_1 + PLACED ( 102720 42680 ) N ;
    - _0344_ sg13g2_nand2_1 + PLACED ( 104640 42680 ) N ;
    - _0345_ sg13g2_nand2_1 + PLACED ( 106560 42680 ) N ;
    - _0346_ sg13g2_nand2_1 + PLACED ( 108480 42680 ) N ;
    - _0347_ sg13g2_nand2_1 + PLACED ( 110400 42680 ) N ;
    - _0348_ sg13g2_nand2_1 + PLACED ( 112320 42680 ) N ;
    - _0349_ sg13g2_nand2_1 + PLACED ( 114240 42680 ) N ;
    - _0350_ sg13g2_nand2_1 + PLACED ( 20160 46460 ) N ;
    - _0351_ sg13g2_nand2_1 + PLACED ( 22080 46460 ) N ;
    - _0352_ sg13g2_nand2_1 + PLACED ( 24000 46460 ) N ;
    - _0353_ sg13g2_nand2_1 + PLACED ( 25920 46460 ) N ;
    - _0354_ sg13g2_nand2_1 + PLACED ( 27840 46460 ) N ;
    - _0355_ sg13g2_nand2_1 + PLACED ( 29760 46460 ) N ;
    - _0356_ sg13g2_nand2_1 + PLACED ( 31680 46460 ) N ;
    - _0357_ sg13g2_nand2_1 + PLACED ( 33600 46460 ) N ;
    - _0358_ sg13g2_nand2_1 + PLACED ( 35520 46460 ) N ;
    - _0359_ sg13g2_nand2_1 + PLACED ( 37440 46460 ) N ;
    - _0360_ sg13g2_nand2_1 + PLACED ( 39360 46460 ) N ;
    - _0361_ sg13g2_nand2_1 + PLACED ( 41280 46460 ) N ;
    - _0362_ sg13g2_nand2_1 + PLACED ( 43200 46460 ) N ;
    - _0363_ sg13g2_nand2_1 + PLACED ( 45120 46460 ) N ;
    - _0364_ sg13g2_nand2_1 + PLACED ( 47040 46460 ) N ;
    - _0365_ sg13g2_nand2_1 + PLACED ( 48960 46460 ) N ;
    - _0366_ sg13g2_nand2_1 + PLACED ( 50880 46460 ) N ;
    - _0367_ sg13g2_nand2_1 + PLACED ( 52800 46460 ) N ;
    - _0368_ sg13g2_nand2_1 + PLACED ( 54720 46460 ) N ;
    - _0369_ sg13g2_nand2_1 + PLACED ( 56640 46460 ) N ;
    - _0370_ sg13g2_nand2_1 + PLACED ( 58560 46460 ) N ;
    - _0371_ sg13g2_nand2_1 + PLACED ( 60480 46460 ) N ;
    - _0372_ sg13g2_nand2_1 + PLACED ( 62400 46460 ) N ;
    - _0373_ sg13g2_nand2_1 + PLACED ( 64320 46460 ) N ;
    - _0374_ sg13g2_nand2_1 + PLACED ( 66240 46460 ) N ;
    - _0375_ sg13g2_nand2_1 + PLACED ( 68160 46460 ) N ;
    - _0376_ sg13g2_nand2_1 + PLACED ( 70080 46460 ) N ;
    - _0377_ sg13g2_nand2_1 + PLACED ( 72000 46460 ) N ;
    - _0378_ sg13g2_nand2_1 + PLACED ( 73920 46460 ) N ;
    - _0379_ sg13g2_nand2_1 + PLACED ( 75840 46460 ) N ;
    - _0380_ sg13g2_nand2_1 + PLACED ( 77760 46460 ) N ;
    - _0381_ sg13g2_nand2_1 + PLACED ( 79680 46460 ) N ;
    - _0382_ sg13g2_nand2_1 + PLACED ( 81600 46460 ) N ;
    - _0383_ sg13g2_nand2_1 + PLACED ( 83520 46460 ) N ;
    - _0384_ sg13g2_nand2_1 + PLACED ( 85440 46460 ) N ;
    - _0385_ sg13g2_nand2_1 + PLACED ( 87360 46460 ) N ;
    - _0386_ sg13g2_nand2_1 + PLACED ( 89280 46460 ) N ;
    - _0387_ sg13g2_nand2_1 + PLACED ( 91200 46460 ) N ;
    - _0388_ sg13g2_nand2_1 + PLACED ( 93120 46460 ) N ;
    - _0389_ sg13g2_nand2_1 + PLACED ( 95040 46460 ) N ;
    - _0390_ sg13g2_nand2_1 + PLACED ( 96960 46460 ) N ;
    - _0391_ sg13g2_nand2_1 + PLACED ( 98880 46460 ) N ;
    - _0392_ sg13g2_nand2_1 + PLACED ( 100800 46460 ) N ;
    - _0393_ sg13g2_nand2_1 + PLACED ( 102720 46460 ) N ;
    - _0394_ sg13g2_nand2_1 + PLACED ( 104640 46460 ) N ;
    - _0395_ sg13g2_nand2_1 + PLACED ( 106560 46460 ) N ;
    - _0396_ sg13g2_nand2_1 + PLACED ( 108480 46460 ) N ;
    - _0397_ sg13g2_nand2_1 + PLACED ( 110400 46460 ) N ;
    - _0398_ sg13g2_nand2_1 + PLACED ( 112320 46460 ) N ;
    - _0399_ sg13g2_nand2_1 + PLACED ( 114240 46460 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 20160 95600 ) N ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 24000 95600 ) N ;
    - FILLER_2 sg13g2_fill_8 + PLACED ( 27840 95600 ) N ;
    - FILLER_3 sg13g2_fill_8 + PLACED ( 31680 95600 ) N ;
    - FILLER_4 sg13g2_fill_8 + PLACED ( 35520 95600 ) N ;
    - FILLER_5 sg13g2_fill_8 + PLACED ( 39360 95600 ) N ;
    - FILLER_6 sg13g2_fill_8 + PLACED ( 43200 95600 ) N ;
    - FILLER_7 sg13g2_fill_8 + PLACED ( 47040 95600 ) N ;
    - FILLER_8 sg13g2_fill_8 + PLACED ( 50880 95600 ) N ;
    - FILLER_9 sg13g2_fill_8 + PLACED ( 54720 95600 ) N ;
    - FILLER_10 sg13g2_fill_8 + PLACED ( 58560 95600 ) N ;
    - FILLER_11 sg13g2_fill_8 + PLACED ( 62400 95600 ) N ;
    - FILLER_12 sg13g2_fill_8 + PLACED ( 66240 95600 ) N ;
    - FILLER_13 sg13g2_fill_8 + PLACED ( 70080 95600 ) N ;
    - FILLER_14 sg13g2_fill_8 + PLACED ( 73920 95600 ) N ;
    - FILLER_15 sg13g2_fill_8 + PLACED ( 77760 95600 ) N ;
    - FILLER_16 sg13g2_fill_8 + PLACED ( 81600 95600 ) N ;
    - FILLER_17 sg13g2_fill_8 + PLACED ( 85440 95600 ) N ;
    - FILLER_18 sg13g2_fill_8 + PLACED ( 89280 95600 ) N ;
    - FILLER_19 sg13g2_fill_8 + PLACED ( 93120 95600 ) N ;
    - FILLER_20 sg13g2_fill_8 + PLACED ( 20160 95600 ) N ;
    - FILLER_21 sg13g2_fill_8 + PLACED ( 24000 95600 ) N ;
    - FILLER_22 sg13g2_fill_8 + PLACED ( 27840 95600 ) N ;
    - FILLER_23 sg13g2_fill_8 + PLACED ( 31680 95600 ) N ;
    - FILLER_24 sg13g2_fill_8 + PLACED ( 35520 95600 ) N ;
    - FILLER_25 sg13g2_fill_8 + PLACED ( 39360 95600 ) N ;
    - FILLER_26 sg13g2_fill_8 + PLACED ( 43200 95600 ) N ;
    - FILLER_27 sg13g2_fill_8 + PLACED ( 47040 95600 ) N ;
    - FILLER_28 sg13g2_fill_8 + PLACED ( 50880 95600 ) N ;
    - FILLER_29 sg13g2_fill_8 + PLACED ( 54720 95600 ) N ;
    - FILLER_30 sg13g2_fill_8 + PLACED ( 58560 95600 ) N ;
    - FILLER_31 sg13g2_fill_8 + PLACED ( 62400 95600 ) N ;
    - FILLER_32 sg13g2_fill_8 + PLACED ( 66240 95600 ) N ;
    - FILLER_33 sg13g2_fill_8 + PLACED ( 70080 95600 ) N ;
    - FILLER_34 sg13g2_fill_8 + PLACED ( 73920 95600 ) N ;
    - FILLER_35 sg13g2_fill_8 + PLACED ( 77760 95600 ) N ;
    - FILLER_36 sg13g2_fill_8 + PLACED ( 81600 95600 ) N ;
    - FILLER_37 sg13g2_fill_8 + PLACED ( 85440 95600 ) N ;
    - FILLER_38 sg13g2_fill_8 + PLACED ( 89280 95600 ) N ;
    - FILLER_39 sg13g2_fill_8 + PLACED ( 93120 95600 ) N ;
END COMPONENTS
END DESIGN
