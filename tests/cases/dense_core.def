VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 60000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 152 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 152 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 152 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 152 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 152 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 152 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 152 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 152 BY 1 STEP 460 0 ;
COMPONENTS 168 ;
    - cell_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 10880 ) N ;
    - cell_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 10880 ) N ;
    - cell_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 10880 ) N ;
    - cell_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 10880 ) N ;
    - cell_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 10880 ) N ;
    - cell_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 10880 ) N ;
    - cell_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 10880 ) N ;
    - cell_7 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 10880 ) N ;
    - cell_8 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 10880 ) N ;
    - cell_9 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 10880 ) N ;
    - cell_10 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 10880 ) N ;
    - cell_11 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 10880 ) N ;
    - cell_12 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 13600 ) FS ;
    - cell_13 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 13600 ) FS ;
    - cell_14 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 13600 ) FS ;
    - cell_15 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 13600 ) FS ;
    - cell_16 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 13600 ) FS ;
    - cell_17 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 13600 ) FS ;
    - cell_18 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 13600 ) FS ;
    - cell_19 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 13600 ) FS ;
    - cell_20 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 13600 ) FS ;
    - cell_21 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 13600 ) FS ;
    - cell_22 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 13600 ) FS ;
    - cell_23 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 13600 ) FS ;
    - cell_24 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 16320 ) N ;
    - cell_25 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 16320 ) N ;
    - cell_26 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 16320 ) N ;
    - cell_27 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 16320 ) N ;
    - cell_28 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 16320 ) N ;
    - cell_29 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 16320 ) N ;
    - cell_30 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 16320 ) N ;
    - cell_31 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 16320 ) N ;
    - cell_32 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 16320 ) N ;
    - cell_33 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 16320 ) N ;
    - cell_34 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 16320 ) N ;
    - cell_35 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 16320 ) N ;
    - cell_36 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 19040 ) FS ;
    - cell_37 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 19040 ) FS ;
    - cell_38 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 19040 ) FS ;
    - cell_39 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 19040 ) FS ;
    - cell_40 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 19040 ) FS ;
    - cell_41 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 19040 ) FS ;
    - cell_42 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 19040 ) FS ;
    - cell_43 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 19040 ) FS ;
    - cell_44 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 19040 ) FS ;
    - cell_45 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 19040 ) FS ;
    - cell_46 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 19040 ) FS ;
    - cell_47 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 19040 ) FS ;
    - cell_48 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 21760 ) N ;
    - cell_49 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 21760 ) N ;
    - cell_50 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 21760 ) N ;
    - cell_51 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 21760 ) N ;
    - cell_52 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 21760 ) N ;
    - cell_53 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 21760 ) N ;
    - cell_54 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 21760 ) N ;
    - cell_55 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 21760 ) N ;
    - cell_56 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 21760 ) N ;
    - cell_57 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 21760 ) N ;
    - cell_58 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 21760 ) N ;
    - cell_59 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 21760 ) N ;
    - cell_60 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 24480 ) FS ;
    - cell_61 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 24480 ) FS ;
    - cell_62 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 24480 ) FS ;
    - cell_63 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 24480 ) FS ;
    - cell_64 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 24480 ) FS ;
    - cell_65 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 24480 ) FS ;
    - cell_66 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 24480 ) FS ;
    - cell_67 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 24480 ) FS ;
    - cell_68 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 24480 ) FS ;
    - cell_69 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 24480 ) FS ;
    - cell_70 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 24480 ) FS ;
    - cell_71 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 24480 ) FS ;
    - cell_72 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 27200 ) N ;
    - cell_73 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 27200 ) N ;
    - cell_74 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 27200 ) N ;
    - cell_75 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 27200 ) N ;
    - cell_76 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 27200 ) N ;
    - cell_77 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 27200 ) N ;
    - cell_78 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 27200 ) N ;
    - cell_79 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 27200 ) N ;
    - cell_80 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 27200 ) N ;
    - cell_81 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 27200 ) N ;
    - cell_82 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 27200 ) N ;
    - cell_83 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 27200 ) N ;
    - cell_84 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 29920 ) FS ;
    - cell_85 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 29920 ) FS ;
    - cell_86 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 29920 ) FS ;
    - cell_87 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 29920 ) FS ;
    - cell_88 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 29920 ) FS ;
    - cell_89 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 29920 ) FS ;
    - cell_90 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 29920 ) FS ;
    - cell_91 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 29920 ) FS ;
    - cell_92 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 29920 ) FS ;
    - cell_93 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 29920 ) FS ;
    - cell_94 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 29920 ) FS ;
    - cell_95 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 29920 ) FS ;
    - cell_96 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 32640 ) N ;
    - cell_97 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 32640 ) N ;
    - cell_98 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 32640 ) N ;
    - cell_99 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 32640 ) N ;
    - cell_100 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 32640 ) N ;
    - cell_101 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 32640 ) N ;
    - cell_102 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 32640 ) N ;
    - cell_103 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 32640 ) N ;
    - cell_104 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 32640 ) N ;
    - cell_105 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 32640 ) N ;
    - cell_106 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 32640 ) N ;
    - cell_107 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 32640 ) N ;
    - cell_108 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 35360 ) FS ;
    - cell_109 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 35360 ) FS ;
    - cell_110 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 35360 ) FS ;
    - cell_111 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 35360 ) FS ;
    - cell_112 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 35360 ) FS ;
    - cell_113 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 35360 ) FS ;
    - cell_114 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 35360 ) FS ;
    - cell_115 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 35360 ) FS ;
    - cell_116 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 35360 ) FS ;
    - cell_117 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 35360 ) FS ;
    - cell_118 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 35360 ) FS ;
    - cell_119 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 35360 ) FS ;
    - cell_120 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 38080 ) N ;
    - cell_121 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 38080 ) N ;
    - cell_122 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 38080 ) N ;
    - cell_123 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 38080 ) N ;
    - cell_124 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 38080 ) N ;
    - cell_125 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 38080 ) N ;
    - cell_126 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 38080 ) N ;
    - cell_127 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 38080 ) N ;
    - cell_128 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 38080 ) N ;
    - cell_129 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 38080 ) N ;
    - cell_130 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 38080 ) N ;
    - cell_131 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 38080 ) N ;
    - cell_132 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 40800 ) FS ;
    - cell_133 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 40800 ) FS ;
    - cell_134 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 40800 ) FS ;
    - cell_135 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 40800 ) FS ;
    - cell_136 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 40800 ) FS ;
    - cell_137 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 40800 ) FS ;
    - cell_138 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 40800 ) FS ;
    - cell_139 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 40800 ) FS ;
    - cell_140 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 40800 ) FS ;
    - cell_141 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 40800 ) FS ;
    - cell_142 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 40800 ) FS ;
    - cell_143 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 40800 ) FS ;
    - cell_144 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 43520 ) N ;
    - cell_145 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 43520 ) N ;
    - cell_146 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 43520 ) N ;
    - cell_147 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 43520 ) N ;
    - cell_148 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 43520 ) N ;
    - cell_149 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 43520 ) N ;
    - cell_150 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 43520 ) N ;
    - cell_151 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 43520 ) N ;
    - cell_152 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 43520 ) N ;
    - cell_153 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 43520 ) N ;
    - cell_154 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 43520 ) N ;
    - cell_155 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 43520 ) N ;
    - cell_156 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 46240 ) FS ;
    - cell_157 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17480 46240 ) FS ;
    - cell_158 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 24840 46240 ) FS ;
    - cell_159 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 46240 ) FS ;
    - cell_160 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39560 46240 ) FS ;
    - cell_161 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46920 46240 ) FS ;
    - cell_162 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 46240 ) FS ;
    - cell_163 sky130_fd_sc_hd__fill_8 + PLACED ( 61640 46240 ) FS ;
    - cell_164 sky130_fd_sc_hd__fill_8 + PLACED ( 65320 46240 ) FS ;
    - cell_165 sky130_fd_sc_hd__fill_8 + PLACED ( 69000 46240 ) FS ;
    - cell_166 sky130_fd_sc_hd__fill_8 + PLACED ( 72680 46240 ) FS ;
    - cell_167 sky130_fd_sc_hd__fill_8 + PLACED ( 76360 46240 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
