# planted fault: 150 flip-flops of 0.321 um2 in a core of 17.120 x 36.720 um with two register files, 72% of the area outside them against the limit of 66%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18200 37800 ) ;

COMPONENTS 152 ;
    - u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 540 2112 ) FN + HALO 2000 1080 2000 1080 ;
    - u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 9300 2112 ) N + HALO 2000 1080 2000 1080 ;
    - flop_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_12 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_13 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_14 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_15 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_16 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_17 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_18 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_19 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_20 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_21 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_22 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_23 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_24 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_25 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_26 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_27 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_28 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_29 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_30 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_31 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_32 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_33 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_34 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_35 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_36 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_37 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_38 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_39 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_40 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_41 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_42 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_43 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_44 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_45 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_46 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_47 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_48 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_49 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_50 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_51 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_52 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_53 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_54 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_55 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_56 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_57 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_58 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_59 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_60 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_61 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_62 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_63 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_64 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_65 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_66 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_67 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_68 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_69 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_70 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_71 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_72 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_73 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_74 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_75 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_76 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_77 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_78 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_79 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_80 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_81 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_82 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_83 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_84 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_85 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_86 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_87 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_88 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_89 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_90 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_91 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_92 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_93 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_94 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_95 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_96 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_97 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_98 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_99 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_100 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_101 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_102 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_103 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_104 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_105 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_106 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_107 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_108 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_109 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_110 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_111 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_112 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_113 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_114 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_115 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_116 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_117 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_118 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_119 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_120 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_121 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_122 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_123 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_124 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_125 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_126 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_127 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_128 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_129 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_130 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_131 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_132 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_133 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_134 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_135 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_136 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_137 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_138 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_139 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_140 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_141 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_142 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_143 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_144 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_145 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_146 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_147 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_148 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_149 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 540 ) N ;
END COMPONENTS

END DESIGN
