VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN huchen_vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 214272 179280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 130680 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 130950 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 131220 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 131490 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 131760 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 132030 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 132300 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 132570 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 132840 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 133110 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 133380 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 133650 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 133920 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 134190 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 134460 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 134730 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 135000 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 135270 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 135540 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 135810 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 136080 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 136350 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 136620 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 136890 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 137160 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 137430 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 137700 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 137970 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 138240 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 138510 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 138780 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 139050 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 139320 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 139590 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 139860 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 140130 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 140400 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2160 140670 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2160 140940 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2160 141210 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2160 141480 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 141750 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2160 142020 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 142290 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 142560 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 142830 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 143100 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 143370 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2160 143640 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 143910 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2160 144180 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2160 144450 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2160 144720 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2160 144990 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2160 145260 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2160 145530 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2160 145800 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2160 146070 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2160 146340 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2160 146610 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2160 146880 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2160 147150 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2160 147420 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2160 147690 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2160 147960 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2160 148230 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2160 148500 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2160 148770 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2160 149040 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2160 149310 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2160 149580 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2160 149850 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2160 150120 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2160 150390 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2160 150660 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2160 150930 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2160 151200 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2160 151470 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2160 151740 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2160 152010 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2160 152280 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2160 152550 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2160 152820 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2160 153090 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2160 153360 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2160 153630 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2160 153900 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2160 154170 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2160 154440 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2160 154710 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2160 154980 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2160 155250 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2160 155520 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2160 155790 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2160 156060 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2160 156330 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2160 156600 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2160 156870 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2160 157140 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2160 157410 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2160 157680 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2160 157950 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2160 158220 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2160 158490 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2160 158760 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2160 159030 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2160 159300 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2160 159570 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2160 159840 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2160 160110 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2160 160380 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2160 160650 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2160 160920 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2160 161190 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 2160 161460 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 2160 161730 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2160 162000 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 2160 162270 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 2160 162540 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 2160 162810 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 2160 163080 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 2160 163350 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 2160 163620 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 163890 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2160 164160 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 2160 164430 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 2160 164700 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 2160 164970 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 2160 165240 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 2160 165510 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 2160 165780 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 2160 166050 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 166320 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 2160 166590 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 2160 166860 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 2160 167130 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 2160 167400 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 2160 167670 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 2160 167940 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 2160 168210 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2160 168480 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 2160 168750 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2160 169020 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 2160 169290 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 2160 169560 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 2160 169830 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 2160 170100 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 2160 170370 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2160 170640 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 2160 170910 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 2160 171180 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 2160 171450 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 2160 171720 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2160 171990 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2160 172260 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 2160 172530 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 172800 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 2160 173070 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 2160 173340 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 2160 173610 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 2160 173880 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 2160 174150 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 2160 174420 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 2160 174690 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2160 174960 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 2160 175230 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 2160 175500 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 2160 175770 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 2160 176040 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2160 176310 FS DO 3888 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 2160 176580 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 2160 176850 FS DO 3888 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - u_sram0.u_ram fakeram_256x128 + FIXED ( 2160 45360 ) FN ;
    - u_sram1.u_ram fakeram_256x128 + FIXED ( 28890 45360 ) N ;
    - u_sram2.u_ram fakeram_256x128 + FIXED ( 45630 45360 ) FN ;
    - u_sram3.u_ram fakeram_256x128 + FIXED ( 72360 45360 ) N ;
    - u_sram4.u_ram fakeram_256x128 + FIXED ( 105084 45360 ) FN ;
    - u_sram5.u_ram fakeram_256x128 + FIXED ( 131814 45360 ) N ;
    - u_sram6.u_ram fakeram_256x128 + FIXED ( 148554 45360 ) FN ;
    - u_sram7.u_ram fakeram_256x128 + FIXED ( 175284 45360 ) N ;
    - u_unit0.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 6160 2700 ) N ;
    - u_unit0.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 8160 2700 ) N ;
    - scan_out_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10160 3240 ) N ;
    - u_unit1.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 18160 2700 ) N ;
    - u_unit1.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 20160 2700 ) N ;
    - scan_out_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 22160 3240 ) N ;
    - u_unit2.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30160 2700 ) N ;
    - u_unit2.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 32160 2700 ) N ;
    - scan_out_buf_2 BUFx2_ASAP7_75t_L + PLACED ( 34160 3240 ) N ;
    - u_unit3.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 42160 2700 ) N ;
    - u_unit3.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 44160 2700 ) N ;
    - scan_out_buf_3 BUFx2_ASAP7_75t_L + PLACED ( 46160 3240 ) N ;
    - u_unit4.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 54160 2700 ) N ;
    - u_unit4.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 56160 2700 ) N ;
    - scan_out_buf_4 BUFx2_ASAP7_75t_L + PLACED ( 58160 3240 ) N ;
    - u_unit5.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 66160 2700 ) N ;
    - u_unit5.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 68160 2700 ) N ;
    - scan_out_buf_5 BUFx2_ASAP7_75t_L + PLACED ( 70160 3240 ) N ;
    - u_unit6.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 78160 2700 ) N ;
    - u_unit6.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 80160 2700 ) N ;
    - scan_out_buf_6 BUFx2_ASAP7_75t_L + PLACED ( 82160 3240 ) N ;
    - u_unit7.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 90160 2700 ) N ;
    - u_unit7.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 92160 2700 ) N ;
    - scan_out_buf_7 BUFx2_ASAP7_75t_L + PLACED ( 94160 3240 ) N ;
    - u_unit8.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 102160 2700 ) N ;
    - u_unit8.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 104160 2700 ) N ;
    - scan_out_buf_8 BUFx2_ASAP7_75t_L + PLACED ( 106160 3240 ) N ;
    - u_unit9.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 114160 2700 ) N ;
    - u_unit9.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 116160 2700 ) N ;
    - scan_out_buf_9 BUFx2_ASAP7_75t_L + PLACED ( 118160 3240 ) N ;
    - u_unit10.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 126160 2700 ) N ;
    - u_unit10.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 128160 2700 ) N ;
    - scan_out_buf_10 BUFx2_ASAP7_75t_L + PLACED ( 130160 3240 ) N ;
    - u_unit11.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 138160 2700 ) N ;
    - u_unit11.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 140160 2700 ) N ;
    - scan_out_buf_11 BUFx2_ASAP7_75t_L + PLACED ( 142160 3240 ) N ;
    - u_unit12.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 150160 2700 ) N ;
    - u_unit12.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 152160 2700 ) N ;
    - scan_out_buf_12 BUFx2_ASAP7_75t_L + PLACED ( 154160 3240 ) N ;
    - u_unit13.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 162160 2700 ) N ;
    - u_unit13.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 164160 2700 ) N ;
    - scan_out_buf_13 BUFx2_ASAP7_75t_L + PLACED ( 166160 3240 ) N ;
    - u_unit14.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 174160 2700 ) N ;
    - u_unit14.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 176160 2700 ) N ;
    - scan_out_buf_14 BUFx2_ASAP7_75t_L + PLACED ( 178160 3240 ) N ;
    - u_unit15.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 186160 2700 ) N ;
    - u_unit15.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 188160 2700 ) N ;
    - scan_out_buf_15 BUFx2_ASAP7_75t_L + PLACED ( 190160 3240 ) N ;
    - scan_en_buf_0_0 BUFx4f_ASAP7_75t_L + PLACED ( 102160 3780 ) N ;
    - scan_en_inv_0 INVx1_ASAP7_75t_L + PLACED ( 106160 3780 ) N ;
    - scan_en_inv_1 INVx1_ASAP7_75t_L + PLACED ( 108160 3780 ) N ;
    - u_apb_reset.stage1 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 4160 4320 ) N ;
END COMPONENTS
PINS 46 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3160 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3660 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4160 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4660 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5160 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5660 ) N ;
    - seq_rd0_valid + NET seq_rd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 6160 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 6660 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 7160 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 7660 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 8160 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 8660 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 9160 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 9660 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 10160 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 10660 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 11160 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 11660 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 12160 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 12660 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 13160 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 13660 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 14160 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 14660 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 15160 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 15660 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 16160 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 16660 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 17160 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 17660 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 18160 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 18660 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 19160 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 19660 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 20160 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 20660 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 21160 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 21660 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 22160 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 22660 ) N ;
    - ex_rd0_valid + NET ex_rd0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -42 -12 ) ( 42 12 ) + PLACED ( 207112 179238 ) N ;
    - ld_wr_valid + NET ld_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -42 -12 ) ( 42 12 ) + PLACED ( 202112 179238 ) N ;
    - bus_in[0] + NET bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -42 -12 ) ( 42 12 ) + PLACED ( 93080 179238 ) N ;
    - bus_out[0] + NET bus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -42 -12 ) ( 42 12 ) + PLACED ( 93080 42 ) N ;
    - bus_in[1] + NET bus_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -42 -12 ) ( 42 12 ) + PLACED ( 93224 179238 ) N ;
    - bus_out[1] + NET bus_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -42 -12 ) ( 42 12 ) + PLACED ( 93224 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 89080 44280 ) ( 105084 130440 ) ;
END BLOCKAGES
NETS 70 ;
    - clk ( u_unit0.data_q\[0\] CLK ) ( u_unit0.data_q\[1\] CLK ) ( u_unit1.data_q\[0\] CLK ) ( u_unit1.data_q\[1\] CLK ) ( u_unit2.data_q\[0\] CLK ) ( u_unit2.data_q\[1\] CLK ) ( u_unit3.data_q\[0\] CLK ) ( u_unit3.data_q\[1\] CLK ) ( u_unit4.data_q\[0\] CLK ) ( u_unit4.data_q\[1\] CLK ) ( u_unit5.data_q\[0\] CLK ) ( u_unit5.data_q\[1\] CLK ) ( u_unit6.data_q\[0\] CLK ) ( u_unit6.data_q\[1\] CLK ) ( u_unit7.data_q\[0\] CLK ) ( u_unit7.data_q\[1\] CLK ) ( u_unit8.data_q\[0\] CLK ) ( u_unit8.data_q\[1\] CLK ) ( u_unit9.data_q\[0\] CLK ) ( u_unit9.data_q\[1\] CLK ) ( u_unit10.data_q\[0\] CLK ) ( u_unit10.data_q\[1\] CLK ) ( u_unit11.data_q\[0\] CLK ) ( u_unit11.data_q\[1\] CLK ) ( u_unit12.data_q\[0\] CLK ) ( u_unit12.data_q\[1\] CLK ) ( u_unit13.data_q\[0\] CLK ) ( u_unit13.data_q\[1\] CLK ) ( u_unit14.data_q\[0\] CLK ) ( u_unit14.data_q\[1\] CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit0.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_0_0 ( u_unit0.data_q\[0\] QN ) ( u_unit0.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_0_1 ( u_unit0.data_q\[1\] QN ) ( scan_out_buf_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buf_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en_1_0 ( u_unit0.data_q\[0\] SE ) ( u_unit0.data_q\[1\] SE ) ( scan_en_inv_1 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit1.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_1_0 ( u_unit1.data_q\[0\] QN ) ( u_unit1.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_1_1 ( u_unit1.data_q\[1\] QN ) ( scan_out_buf_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buf_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en_0_0 ( u_unit1.data_q\[0\] SE ) ( u_unit1.data_q\[1\] SE ) ( u_unit2.data_q\[0\] SE ) ( u_unit2.data_q\[1\] SE ) ( u_unit3.data_q\[0\] SE ) ( u_unit3.data_q\[1\] SE ) ( u_unit4.data_q\[0\] SE ) ( u_unit4.data_q\[1\] SE ) ( u_unit5.data_q\[0\] SE ) ( u_unit5.data_q\[1\] SE ) ( u_unit6.data_q\[0\] SE ) ( u_unit6.data_q\[1\] SE ) ( u_unit7.data_q\[0\] SE ) ( u_unit7.data_q\[1\] SE ) ( u_unit8.data_q\[0\] SE ) ( u_unit8.data_q\[1\] SE ) ( u_unit9.data_q\[0\] SE ) ( u_unit9.data_q\[1\] SE ) ( u_unit10.data_q\[0\] SE ) ( u_unit10.data_q\[1\] SE ) ( u_unit11.data_q\[0\] SE ) ( u_unit11.data_q\[1\] SE ) ( u_unit12.data_q\[0\] SE ) ( u_unit12.data_q\[1\] SE ) ( u_unit13.data_q\[0\] SE ) ( u_unit13.data_q\[1\] SE ) ( u_unit14.data_q\[0\] SE ) ( u_unit14.data_q\[1\] SE ) ( u_unit15.data_q\[0\] SE ) ( u_unit15.data_q\[1\] SE ) ( scan_en_buf_0_0 Y ) ( scan_en_inv_0 A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_unit2.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_2_0 ( u_unit2.data_q\[0\] QN ) ( u_unit2.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_2_1 ( u_unit2.data_q\[1\] QN ) ( scan_out_buf_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buf_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_unit3.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_3_0 ( u_unit3.data_q\[0\] QN ) ( u_unit3.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_3_1 ( u_unit3.data_q\[1\] QN ) ( scan_out_buf_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buf_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_unit4.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_4_0 ( u_unit4.data_q\[0\] QN ) ( u_unit4.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_4_1 ( u_unit4.data_q\[1\] QN ) ( scan_out_buf_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buf_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_unit5.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_5_0 ( u_unit5.data_q\[0\] QN ) ( u_unit5.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_5_1 ( u_unit5.data_q\[1\] QN ) ( scan_out_buf_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buf_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_unit6.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_6_0 ( u_unit6.data_q\[0\] QN ) ( u_unit6.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_6_1 ( u_unit6.data_q\[1\] QN ) ( scan_out_buf_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buf_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_unit7.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_7_0 ( u_unit7.data_q\[0\] QN ) ( u_unit7.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_7_1 ( u_unit7.data_q\[1\] QN ) ( scan_out_buf_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buf_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_unit8.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_8_0 ( u_unit8.data_q\[0\] QN ) ( u_unit8.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_8_1 ( u_unit8.data_q\[1\] QN ) ( scan_out_buf_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out_buf_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_unit9.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_9_0 ( u_unit9.data_q\[0\] QN ) ( u_unit9.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_9_1 ( u_unit9.data_q\[1\] QN ) ( scan_out_buf_9 A ) + USE SIGNAL ;
    - scan_out[9] ( scan_out_buf_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_unit10.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_10_0 ( u_unit10.data_q\[0\] QN ) ( u_unit10.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_10_1 ( u_unit10.data_q\[1\] QN ) ( scan_out_buf_10 A ) + USE SIGNAL ;
    - scan_out[10] ( scan_out_buf_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_unit11.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_11_0 ( u_unit11.data_q\[0\] QN ) ( u_unit11.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_11_1 ( u_unit11.data_q\[1\] QN ) ( scan_out_buf_11 A ) + USE SIGNAL ;
    - scan_out[11] ( scan_out_buf_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_unit12.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_12_0 ( u_unit12.data_q\[0\] QN ) ( u_unit12.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_12_1 ( u_unit12.data_q\[1\] QN ) ( scan_out_buf_12 A ) + USE SIGNAL ;
    - scan_out[12] ( scan_out_buf_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_unit13.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_13_0 ( u_unit13.data_q\[0\] QN ) ( u_unit13.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_13_1 ( u_unit13.data_q\[1\] QN ) ( scan_out_buf_13 A ) + USE SIGNAL ;
    - scan_out[13] ( scan_out_buf_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_unit14.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_14_0 ( u_unit14.data_q\[0\] QN ) ( u_unit14.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_14_1 ( u_unit14.data_q\[1\] QN ) ( scan_out_buf_14 A ) + USE SIGNAL ;
    - scan_out[14] ( scan_out_buf_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - pclk ( u_unit15.data_q\[0\] CLK ) ( u_unit15.data_q\[1\] CLK ) ( PIN pclk ) ( u_apb_reset.stage1 CLK ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_unit15.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_15_0 ( u_unit15.data_q\[0\] QN ) ( u_unit15.data_q\[1\] SI ) + USE SIGNAL ;
    - chain_15_1 ( u_unit15.data_q\[1\] QN ) ( scan_out_buf_15 A ) + USE SIGNAL ;
    - scan_out[15] ( scan_out_buf_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buf_0_0 A ) + USE SIGNAL ;
    - scan_en_inv_0 ( scan_en_inv_0 Y ) ( scan_en_inv_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
