VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fretwork ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2145120 1364100 ) ;
ROW ROW_0 CoreSite 30000 30000 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30000 33780 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 30000 37560 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 30000 41340 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 30000 45120 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 30000 48900 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 30000 52680 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 30000 56460 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 30000 60240 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 30000 64020 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 30000 67800 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 30000 71580 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 30000 75360 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 30000 79140 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 30000 82920 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 30000 86700 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 30000 90480 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 30000 94260 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 30000 98040 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 30000 101820 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 30000 105600 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 30000 109380 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 30000 113160 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 30000 116940 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 30000 120720 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 30000 124500 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 30000 128280 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 30000 132060 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 30000 135840 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 30000 139620 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 30000 143400 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 30000 147180 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 30000 150960 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 30000 154740 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 30000 158520 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 30000 162300 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 30000 166080 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 30000 169860 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 30000 173640 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 30000 177420 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 30000 181200 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 30000 184980 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 30000 188760 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 30000 192540 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 30000 196320 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 30000 200100 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 30000 203880 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 30000 207660 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 30000 211440 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 30000 215220 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 30000 219000 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 30000 222780 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 30000 226560 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 30000 230340 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 30000 234120 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 30000 237900 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 30000 241680 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 30000 245460 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 30000 249240 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 30000 253020 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 30000 256800 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 30000 260580 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 30000 264360 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 30000 268140 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 30000 271920 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 30000 275700 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 30000 279480 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 30000 283260 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 30000 287040 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 30000 290820 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 30000 294600 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 30000 298380 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 30000 302160 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 30000 305940 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 30000 309720 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 30000 313500 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 30000 317280 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 30000 321060 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 30000 324840 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 30000 328620 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 30000 332400 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 30000 336180 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 30000 339960 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 30000 343740 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 30000 347520 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 30000 351300 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 30000 355080 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 30000 358860 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 30000 362640 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 30000 366420 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 30000 370200 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 30000 373980 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 30000 377760 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 30000 381540 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 30000 385320 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 30000 389100 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 30000 392880 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 30000 396660 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 30000 400440 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 30000 404220 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 30000 408000 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 30000 411780 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 30000 415560 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 30000 419340 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 30000 423120 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 30000 426900 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 30000 430680 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 30000 434460 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 30000 438240 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 30000 442020 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 30000 445800 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 30000 449580 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 30000 453360 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 30000 457140 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 30000 460920 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 30000 464700 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 30000 468480 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 30000 472260 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 30000 476040 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 30000 479820 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 30000 483600 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 30000 487380 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 30000 491160 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 30000 494940 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 30000 498720 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 30000 502500 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 30000 506280 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 30000 510060 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 30000 513840 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 30000 517620 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 30000 521400 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 30000 525180 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 30000 528960 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 30000 532740 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 30000 536520 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 30000 540300 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 30000 544080 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 30000 547860 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 30000 551640 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 30000 555420 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 30000 559200 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 30000 562980 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 30000 566760 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 30000 570540 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 30000 574320 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 30000 578100 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 30000 581880 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 30000 585660 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 30000 589440 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 30000 593220 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 30000 597000 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 30000 600780 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 30000 604560 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 30000 608340 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 30000 612120 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 30000 615900 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 30000 619680 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 30000 623460 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 30000 627240 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 30000 631020 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 30000 634800 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 30000 638580 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 1047760 638580 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 1882240 638580 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 30000 642360 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 1047760 642360 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 1882240 642360 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 30000 646140 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 1047760 646140 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 1882240 646140 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 30000 649920 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 1047760 649920 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 1882240 649920 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 30000 653700 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 1047760 653700 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 1882240 653700 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 30000 657480 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 1047760 657480 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 1882240 657480 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 30000 661260 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 1047760 661260 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 1882240 661260 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 30000 665040 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 1047760 665040 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 1882240 665040 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 30000 668820 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 1047760 668820 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 1882240 668820 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 30000 672600 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 1047760 672600 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 1882240 672600 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 30000 676380 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 1047760 676380 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 1882240 676380 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 30000 680160 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 1047760 680160 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 1882240 680160 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 30000 683940 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 1047760 683940 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 1882240 683940 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 30000 687720 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 1047760 687720 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 1882240 687720 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 30000 691500 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 1047760 691500 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 1882240 691500 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 30000 695280 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 1047760 695280 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 1882240 695280 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 30000 699060 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 1047760 699060 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 1882240 699060 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 30000 702840 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 1047760 702840 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 1882240 702840 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 30000 706620 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 1047760 706620 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 1882240 706620 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 30000 710400 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 1047760 710400 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 1882240 710400 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 30000 714180 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 1047760 714180 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 1882240 714180 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 30000 717960 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 1047760 717960 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 1882240 717960 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 30000 721740 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 1047760 721740 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 1882240 721740 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 30000 725520 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 1047760 725520 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 1882240 725520 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 30000 729300 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 1047760 729300 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 1882240 729300 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 30000 733080 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 1047760 733080 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 1882240 733080 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 30000 736860 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 1047760 736860 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 1882240 736860 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 30000 740640 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 1047760 740640 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 1882240 740640 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 30000 744420 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 1047760 744420 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 1882240 744420 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 30000 748200 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 1047760 748200 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 1882240 748200 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 30000 751980 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 1047760 751980 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 1882240 751980 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 30000 755760 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 1047760 755760 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 1882240 755760 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 30000 759540 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 1047760 759540 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 1882240 759540 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 30000 763320 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 1047760 763320 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 1882240 763320 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 30000 767100 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 1047760 767100 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 1882240 767100 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 30000 770880 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 1047760 770880 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 1882240 770880 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 30000 774660 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 1047760 774660 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 1882240 774660 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 30000 778440 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 1047760 778440 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 1882240 778440 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 30000 782220 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 1047760 782220 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 1882240 782220 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 30000 786000 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 1047760 786000 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 1882240 786000 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 30000 789780 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 1047760 789780 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 1882240 789780 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 30000 793560 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 1047760 793560 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 1882240 793560 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 30000 797340 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 1047760 797340 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 1882240 797340 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 30000 801120 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 1047760 801120 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 1882240 801120 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 30000 804900 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 1047760 804900 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 1882240 804900 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 30000 808680 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 1047760 808680 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 1882240 808680 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 30000 812460 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 1047760 812460 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 1882240 812460 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 30000 816240 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 1047760 816240 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 1882240 816240 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 30000 820020 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 1047760 820020 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 1882240 820020 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 30000 823800 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 1047760 823800 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 1882240 823800 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 30000 827580 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 1047760 827580 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 1882240 827580 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 30000 831360 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 1047760 831360 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 1882240 831360 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 30000 835140 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_318 CoreSite 30000 838920 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_319 CoreSite 30000 842700 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 30000 846480 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_321 CoreSite 30000 850260 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_322 CoreSite 30000 854040 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 30000 857820 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 30000 861600 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 30000 865380 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 30000 869160 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_327 CoreSite 30000 872940 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_328 CoreSite 30000 876720 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_329 CoreSite 30000 880500 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 30000 884280 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_331 CoreSite 30000 888060 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_332 CoreSite 1047760 888060 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_333 CoreSite 1882240 888060 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_334 CoreSite 30000 891840 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_335 CoreSite 1047760 891840 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 1882240 891840 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_337 CoreSite 30000 895620 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 1047760 895620 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 1882240 895620 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_340 CoreSite 30000 899400 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_341 CoreSite 1047760 899400 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_342 CoreSite 1882240 899400 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_343 CoreSite 30000 903180 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_344 CoreSite 1047760 903180 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_345 CoreSite 1882240 903180 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 30000 906960 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_347 CoreSite 1047760 906960 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_348 CoreSite 1882240 906960 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_349 CoreSite 30000 910740 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_350 CoreSite 1047760 910740 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_351 CoreSite 1882240 910740 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_352 CoreSite 30000 914520 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_353 CoreSite 1047760 914520 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_354 CoreSite 1882240 914520 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_355 CoreSite 30000 918300 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_356 CoreSite 1047760 918300 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_357 CoreSite 1882240 918300 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_358 CoreSite 30000 922080 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_359 CoreSite 1047760 922080 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_360 CoreSite 1882240 922080 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_361 CoreSite 30000 925860 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_362 CoreSite 1047760 925860 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_363 CoreSite 1882240 925860 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_364 CoreSite 30000 929640 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 1047760 929640 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_366 CoreSite 1882240 929640 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_367 CoreSite 30000 933420 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_368 CoreSite 1047760 933420 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_369 CoreSite 1882240 933420 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_370 CoreSite 30000 937200 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_371 CoreSite 1047760 937200 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_372 CoreSite 1882240 937200 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_373 CoreSite 30000 940980 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_374 CoreSite 1047760 940980 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_375 CoreSite 1882240 940980 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_376 CoreSite 30000 944760 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_377 CoreSite 1047760 944760 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_378 CoreSite 1882240 944760 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_379 CoreSite 30000 948540 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_380 CoreSite 1047760 948540 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_381 CoreSite 1882240 948540 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_382 CoreSite 30000 952320 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_383 CoreSite 1047760 952320 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_384 CoreSite 1882240 952320 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 30000 956100 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_386 CoreSite 1047760 956100 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_387 CoreSite 1882240 956100 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_388 CoreSite 30000 959880 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_389 CoreSite 1047760 959880 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_390 CoreSite 1882240 959880 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 30000 963660 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 1047760 963660 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_393 CoreSite 1882240 963660 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_394 CoreSite 30000 967440 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_395 CoreSite 1047760 967440 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_396 CoreSite 1882240 967440 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_397 CoreSite 30000 971220 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_398 CoreSite 1047760 971220 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_399 CoreSite 1882240 971220 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_400 CoreSite 30000 975000 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_401 CoreSite 1047760 975000 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_402 CoreSite 1882240 975000 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_403 CoreSite 30000 978780 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 1047760 978780 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_405 CoreSite 1882240 978780 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_406 CoreSite 30000 982560 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_407 CoreSite 1047760 982560 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_408 CoreSite 1882240 982560 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_409 CoreSite 30000 986340 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_410 CoreSite 1047760 986340 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_411 CoreSite 1882240 986340 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_412 CoreSite 30000 990120 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_413 CoreSite 1047760 990120 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_414 CoreSite 1882240 990120 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_415 CoreSite 30000 993900 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_416 CoreSite 1047760 993900 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_417 CoreSite 1882240 993900 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_418 CoreSite 30000 997680 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_419 CoreSite 1047760 997680 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_420 CoreSite 1882240 997680 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_421 CoreSite 30000 1001460 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_422 CoreSite 1047760 1001460 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_423 CoreSite 1882240 1001460 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_424 CoreSite 30000 1005240 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_425 CoreSite 1047760 1005240 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_426 CoreSite 1882240 1005240 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_427 CoreSite 30000 1009020 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_428 CoreSite 1047760 1009020 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_429 CoreSite 1882240 1009020 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_430 CoreSite 30000 1012800 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_431 CoreSite 1047760 1012800 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_432 CoreSite 1882240 1012800 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_433 CoreSite 30000 1016580 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_434 CoreSite 1047760 1016580 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_435 CoreSite 1882240 1016580 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_436 CoreSite 30000 1020360 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_437 CoreSite 1047760 1020360 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_438 CoreSite 1882240 1020360 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_439 CoreSite 30000 1024140 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_440 CoreSite 1047760 1024140 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_441 CoreSite 1882240 1024140 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_442 CoreSite 30000 1027920 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_443 CoreSite 1047760 1027920 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_444 CoreSite 1882240 1027920 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_445 CoreSite 30000 1031700 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_446 CoreSite 1047760 1031700 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_447 CoreSite 1882240 1031700 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_448 CoreSite 30000 1035480 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_449 CoreSite 1047760 1035480 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_450 CoreSite 1882240 1035480 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_451 CoreSite 30000 1039260 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_452 CoreSite 1047760 1039260 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_453 CoreSite 1882240 1039260 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_454 CoreSite 30000 1043040 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_455 CoreSite 1047760 1043040 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_456 CoreSite 1882240 1043040 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_457 CoreSite 30000 1046820 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_458 CoreSite 1047760 1046820 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_459 CoreSite 1882240 1046820 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_460 CoreSite 30000 1050600 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_461 CoreSite 1047760 1050600 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_462 CoreSite 1882240 1050600 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_463 CoreSite 30000 1054380 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_464 CoreSite 1047760 1054380 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_465 CoreSite 1882240 1054380 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_466 CoreSite 30000 1058160 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_467 CoreSite 1047760 1058160 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_468 CoreSite 1882240 1058160 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_469 CoreSite 30000 1061940 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_470 CoreSite 1047760 1061940 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_471 CoreSite 1882240 1061940 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_472 CoreSite 30000 1065720 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_473 CoreSite 1047760 1065720 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_474 CoreSite 1882240 1065720 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_475 CoreSite 30000 1069500 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_476 CoreSite 1047760 1069500 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_477 CoreSite 1882240 1069500 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_478 CoreSite 30000 1073280 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_479 CoreSite 1047760 1073280 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_480 CoreSite 1882240 1073280 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_481 CoreSite 30000 1077060 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_482 CoreSite 1047760 1077060 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_483 CoreSite 1882240 1077060 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_484 CoreSite 30000 1080840 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_485 CoreSite 1047760 1080840 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_486 CoreSite 1882240 1080840 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_487 CoreSite 30000 1084620 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_488 CoreSite 30000 1088400 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_489 CoreSite 30000 1092180 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_490 CoreSite 30000 1095960 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_491 CoreSite 30000 1099740 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_492 CoreSite 30000 1103520 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_493 CoreSite 30000 1107300 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_494 CoreSite 30000 1111080 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_495 CoreSite 30000 1114860 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_496 CoreSite 30000 1118640 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_497 CoreSite 30000 1122420 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_498 CoreSite 30000 1126200 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_499 CoreSite 30000 1129980 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_500 CoreSite 30000 1133760 N DO 4344 BY 1 STEP 480 0 ;
ROW ROW_501 CoreSite 30000 1137540 FS DO 4344 BY 1 STEP 480 0 ;
ROW ROW_502 CoreSite 30000 1141320 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_503 CoreSite 1047760 1141320 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_504 CoreSite 1882240 1141320 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_505 CoreSite 30000 1145100 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_506 CoreSite 1047760 1145100 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_507 CoreSite 1882240 1145100 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_508 CoreSite 30000 1148880 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_509 CoreSite 1047760 1148880 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_510 CoreSite 1882240 1148880 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_511 CoreSite 30000 1152660 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_512 CoreSite 1047760 1152660 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_513 CoreSite 1882240 1152660 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_514 CoreSite 30000 1156440 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_515 CoreSite 1047760 1156440 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_516 CoreSite 1882240 1156440 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_517 CoreSite 30000 1160220 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_518 CoreSite 1047760 1160220 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_519 CoreSite 1882240 1160220 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_520 CoreSite 30000 1164000 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_521 CoreSite 1047760 1164000 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_522 CoreSite 1882240 1164000 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_523 CoreSite 30000 1167780 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_524 CoreSite 1047760 1167780 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_525 CoreSite 1882240 1167780 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_526 CoreSite 30000 1171560 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_527 CoreSite 1047760 1171560 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_528 CoreSite 1882240 1171560 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_529 CoreSite 30000 1175340 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_530 CoreSite 1047760 1175340 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_531 CoreSite 1882240 1175340 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_532 CoreSite 30000 1179120 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_533 CoreSite 1047760 1179120 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_534 CoreSite 1882240 1179120 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_535 CoreSite 30000 1182900 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_536 CoreSite 1047760 1182900 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_537 CoreSite 1882240 1182900 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_538 CoreSite 30000 1186680 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_539 CoreSite 1047760 1186680 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_540 CoreSite 1882240 1186680 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_541 CoreSite 30000 1190460 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_542 CoreSite 1047760 1190460 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_543 CoreSite 1882240 1190460 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_544 CoreSite 30000 1194240 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_545 CoreSite 1047760 1194240 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_546 CoreSite 1882240 1194240 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_547 CoreSite 30000 1198020 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_548 CoreSite 1047760 1198020 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_549 CoreSite 1882240 1198020 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_550 CoreSite 30000 1201800 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_551 CoreSite 1047760 1201800 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_552 CoreSite 1882240 1201800 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_553 CoreSite 30000 1205580 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_554 CoreSite 1047760 1205580 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_555 CoreSite 1882240 1205580 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_556 CoreSite 30000 1209360 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_557 CoreSite 1047760 1209360 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_558 CoreSite 1882240 1209360 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_559 CoreSite 30000 1213140 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_560 CoreSite 1047760 1213140 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_561 CoreSite 1882240 1213140 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_562 CoreSite 30000 1216920 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_563 CoreSite 1047760 1216920 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_564 CoreSite 1882240 1216920 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_565 CoreSite 30000 1220700 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_566 CoreSite 1047760 1220700 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_567 CoreSite 1882240 1220700 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_568 CoreSite 30000 1224480 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_569 CoreSite 1047760 1224480 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_570 CoreSite 1882240 1224480 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_571 CoreSite 30000 1228260 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_572 CoreSite 1047760 1228260 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_573 CoreSite 1882240 1228260 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_574 CoreSite 30000 1232040 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_575 CoreSite 1047760 1232040 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_576 CoreSite 1882240 1232040 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_577 CoreSite 30000 1235820 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_578 CoreSite 1047760 1235820 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_579 CoreSite 1882240 1235820 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_580 CoreSite 30000 1239600 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_581 CoreSite 1047760 1239600 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_582 CoreSite 1882240 1239600 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_583 CoreSite 30000 1243380 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_584 CoreSite 1047760 1243380 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_585 CoreSite 1882240 1243380 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_586 CoreSite 30000 1247160 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_587 CoreSite 1047760 1247160 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_588 CoreSite 1882240 1247160 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_589 CoreSite 30000 1250940 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_590 CoreSite 1047760 1250940 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_591 CoreSite 1882240 1250940 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_592 CoreSite 30000 1254720 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_593 CoreSite 1047760 1254720 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_594 CoreSite 1882240 1254720 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_595 CoreSite 30000 1258500 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_596 CoreSite 1047760 1258500 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_597 CoreSite 1882240 1258500 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_598 CoreSite 30000 1262280 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_599 CoreSite 1047760 1262280 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_600 CoreSite 1882240 1262280 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_601 CoreSite 30000 1266060 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_602 CoreSite 1047760 1266060 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_603 CoreSite 1882240 1266060 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_604 CoreSite 30000 1269840 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_605 CoreSite 1047760 1269840 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_606 CoreSite 1882240 1269840 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_607 CoreSite 30000 1273620 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_608 CoreSite 1047760 1273620 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_609 CoreSite 1882240 1273620 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_610 CoreSite 30000 1277400 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_611 CoreSite 1047760 1277400 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_612 CoreSite 1882240 1277400 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_613 CoreSite 30000 1281180 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_614 CoreSite 1047760 1281180 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_615 CoreSite 1882240 1281180 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_616 CoreSite 30000 1284960 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_617 CoreSite 1047760 1284960 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_618 CoreSite 1882240 1284960 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_619 CoreSite 30000 1288740 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_620 CoreSite 1047760 1288740 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_621 CoreSite 1882240 1288740 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_622 CoreSite 30000 1292520 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_623 CoreSite 1047760 1292520 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_624 CoreSite 1882240 1292520 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_625 CoreSite 30000 1296300 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_626 CoreSite 1047760 1296300 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_627 CoreSite 1882240 1296300 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_628 CoreSite 30000 1300080 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_629 CoreSite 1047760 1300080 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_630 CoreSite 1882240 1300080 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_631 CoreSite 30000 1303860 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_632 CoreSite 1047760 1303860 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_633 CoreSite 1882240 1303860 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_634 CoreSite 30000 1307640 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_635 CoreSite 1047760 1307640 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_636 CoreSite 1882240 1307640 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_637 CoreSite 30000 1311420 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_638 CoreSite 1047760 1311420 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_639 CoreSite 1882240 1311420 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_640 CoreSite 30000 1315200 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_641 CoreSite 1047760 1315200 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_642 CoreSite 1882240 1315200 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_643 CoreSite 30000 1318980 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_644 CoreSite 1047760 1318980 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_645 CoreSite 1882240 1318980 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_646 CoreSite 30000 1322760 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_647 CoreSite 1047760 1322760 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_648 CoreSite 1882240 1322760 N DO 485 BY 1 STEP 480 0 ;
ROW ROW_649 CoreSite 30000 1326540 FS DO 486 BY 1 STEP 480 0 ;
ROW ROW_650 CoreSite 1047760 1326540 FS DO 104 BY 1 STEP 480 0 ;
ROW ROW_651 CoreSite 1882240 1326540 FS DO 485 BY 1 STEP 480 0 ;
ROW ROW_652 CoreSite 30000 1330320 N DO 486 BY 1 STEP 480 0 ;
ROW ROW_653 CoreSite 1047760 1330320 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_654 CoreSite 1882240 1330320 N DO 485 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
    - u_image\/u_tip_0\/u_sram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 263280 640080 ) N ;
    - u_image\/u_tip_1\/u_sram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 263280 891420 ) N ;
    - u_image\/u_tip_2\/u_sram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 263280 1142760 ) N ;
    - u_image\/u_ring_0\/u_sram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1097760 640080 ) N ;
    - u_image\/u_ring_1\/u_sram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1097760 891420 ) S ;
    - u_image\/u_ring_2\/u_sram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1097760 1142760 ) N ;
    - chain0_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 30000 ) N ;
    - chain0_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 30000 ) N ;
    - chain1_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 105600 ) N ;
    - chain1_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 105600 ) N ;
    - chain2_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 181200 ) N ;
    - chain2_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 181200 ) N ;
    - chain3_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 256800 ) N ;
    - chain3_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 256800 ) N ;
    - chain4_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 332400 ) N ;
    - chain4_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 332400 ) N ;
    - chain5_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 408000 ) N ;
    - chain5_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 408000 ) N ;
    - chain6_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 483600 ) N ;
    - chain6_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 483600 ) N ;
    - chain7_flop0 sg13g2_sdfrbpq_1 + PLACED ( 50000 559200 ) N ;
    - chain7_flop1 sg13g2_sdfrbpq_1 + PLACED ( 70160 559200 ) N ;
END COMPONENTS
PINS 26 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 1072560 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 1078560 0 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 972560 0 ) N ;
    - fe_ready + NET fe_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 1172560 0 ) N ;
    - rep_valid + NET rep_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 1902240 1364100 ) S ;
    - rep_ready + NET rep_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 1912240 1364100 ) S ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 203280 1364100 ) S ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 223280 1364100 ) S ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 600000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 620000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 108506 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 114506 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 271518 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 277518 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 434531 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 440531 ) E ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 597543 ) E ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 603543 ) E ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 760556 ) E ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 766556 ) E ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 923568 ) E ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 929568 ) E ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 1086581 ) E ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 1092581 ) E ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 1249593 ) E ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 0 ) ( 130 520 )
        + PLACED ( 0 1255593 ) E ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 259280 632080 ) ( 1051760 835420 ) ;
    - PLACEMENT RECT ( 259280 883420 ) ( 1051760 1086760 ) ;
    - PLACEMENT RECT ( 259280 1134760 ) ( 1051760 1334100 ) ;
    - PLACEMENT RECT ( 1093760 632080 ) ( 1886240 835420 ) ;
    - PLACEMENT RECT ( 1093760 883420 ) ( 1886240 1086760 ) ;
    - PLACEMENT RECT ( 1093760 1134760 ) ( 1886240 1334100 ) ;
END BLOCKAGES
NETS 26 ;
    - clk ( PIN clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SCD ) + USE SIGNAL ;
    - link_0 ( chain0_flop0 Q ) ( chain0_flop1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SCD ) + USE SIGNAL ;
    - link_1 ( chain1_flop0 Q ) ( chain1_flop1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SCD ) + USE SIGNAL ;
    - link_2 ( chain2_flop0 Q ) ( chain2_flop1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop1 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SCD ) + USE SIGNAL ;
    - link_3 ( chain3_flop0 Q ) ( chain3_flop1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop1 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SCD ) + USE SIGNAL ;
    - link_4 ( chain4_flop0 Q ) ( chain4_flop1 SCD ) + USE SIGNAL ;
    - scan_out[4] ( chain4_flop1 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SCD ) + USE SIGNAL ;
    - link_5 ( chain5_flop0 Q ) ( chain5_flop1 SCD ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop1 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SCD ) + USE SIGNAL ;
    - link_6 ( chain6_flop0 Q ) ( chain6_flop1 SCD ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop1 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SCD ) + USE SIGNAL ;
    - link_7 ( chain7_flop0 Q ) ( chain7_flop1 SCD ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop1 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
