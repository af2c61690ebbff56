run,stage,worst_setup_ns,tns_ns,worst_hold_ns,overflow_tracks,drc,cell_area_um2
s01,detailed placement,,,,,,
p01,detailed placement,0.74,0.00,-0.56,3228,,955632
p02,detailed placement,1.09,0.00,-0.56,2688,,
p03,detailed placement,1.12,0.00,-0.56,2026,,
p04,detailed placement,1.12,0.00,-0.57,14,,948412
p05,detailed placement,1.11,0.00,-0.56,12,,951383
c01,clock tree,,,,,,
c02,clock tree,1.17,0.00,0.10,13,,
c03,clock tree,1.00,0.00,0.10,18,,
c04,clock tree,0.96,0.00,0.10,131,,970508
g01,global route,0.96,0.00,0.10,355,,
g02,final,0.86,0.00,0.06,23,0,984786
g03,final,0.82,0.00,0.06,8,0,977054
f05,sign-off,0.70,0.00,0.04,,0,977054
signoff-1,sign-off,0.70,0.00,0.04,,0,977054
signoff-2,sign-off,0.70,0.00,0.04,,0,977054
e01,final,0.59,0.00,,,0,
signoff-3,sign-off,0.59,0.00,0.03,,0,1061063
signoff-4 base,sign-off,0.70,0.00,0.04,,0,977054
signoff-4 final,sign-off,0.59,0.00,0.03,,0,1061063
release-1 base,sign-off,0.70,0.00,0.04,,0,977054
release-1 final,sign-off,0.59,0.00,0.03,,0,1061063
e02 final_spares,sign-off,0.58,0.00,0.02,,0,1075564
e03 final_eco1,sign-off,0.58,0.00,0.02,,0,1075564
release-2 base,sign-off,0.70,0.00,0.04,,0,977054
release-2 final,sign-off,0.59,0.00,0.03,,0,1061063
release-2 final_spares,sign-off,0.58,0.00,0.02,,0,1075564
release-2 final_eco1,sign-off,0.58,0.00,0.02,,0,1075564
l01 final_lp_full,clock tree,,,,,,
l02 final_lp,sign-off,0.73,0.00,0.09,,0,1012513
release-3 base,sign-off,0.70,0.00,0.04,,0,977054
release-3 final,sign-off,0.59,0.00,0.03,,0,1061063
release-3 final_spares,sign-off,0.58,0.00,0.02,,0,1075564
release-3 final_eco1,sign-off,0.58,0.00,0.02,,0,1075564
release-3 final_lp,sign-off,0.73,0.00,0.09,,0,1012513
t01,clock tree (final_lp RTL at 7.407 ns),-0.053,,,,,
t02 final_fast,sign-off partial,0.14,0.00,0.09,,,
t03 final_fast,sign-off partial,0.00,0.00,0.10,,,
t04 final_fast,sign-off partial,-0.08,,,,,
t05 final_fast,sign-off,0.07,0.00,0.08,,0,1027460
t06 final_fast,sign-off,0.16,0.00,0.09,,0,1017580
t07 final_fast,sign-off record (partial),0.17,0.00,0.09,,,1017612
memory-2 final_eco1,sign-off,0.58,0.00,0.02,,0,1075564
release-4 base,sign-off,0.70,0.00,0.04,,0,977054
release-4 final,sign-off,0.59,0.00,0.03,,0,1061063
release-4 final_spares,sign-off,0.58,0.00,0.02,,0,1075564
release-4 final_eco1,sign-off,0.58,0.00,0.02,,0,1075564
release-4 final_lp,sign-off,0.73,0.00,0.09,,0,1012513
release-4 final_fast,sign-off,0.17,0.00,0.09,,0,1017612
t08 final_fast,sign-off,0.17,0.00,0.09,,0,1017615
signoff-5 final,sign-off,0.57,0.00,0.01,,0,1052933
signoff-5 final_spares,sign-off,0.57,0.00,0.01,,0,1067431
signoff-5 final_lp,sign-off,0.56,0.00,0.09,,0,1011610
signoff-5 base (first pass; superseded),sign-off,0.46,0.00,0.06,,0,975802
signoff-5 base,sign-off,0.43,0.00,0.08,,0,975924
signoff-5 final_fast,sign-off,0.11,0.00,0.09,,0,1022500
signoff-5 final_eco1 (first ECO database; superseded),sign-off,0.42,0.00,0.01,,0,1067430
signoff-5 final_eco1,sign-off,0.40,0.00,0.01,,0,1067431
signoff-6 base,sign-off,0.43,0.00,0.08,,0,975924
signoff-6 final,sign-off,0.57,0.00,0.01,,0,1052933
signoff-6 final_spares,sign-off,0.57,0.00,0.01,,0,1067431
signoff-6 final_eco1,sign-off,0.40,0.00,0.01,,0,1067431
signoff-6 final_lp,sign-off,0.56,0.00,0.09,,0,1011610
signoff-6 final_fast,sign-off,0.11,0.00,0.09,,0,1022500
