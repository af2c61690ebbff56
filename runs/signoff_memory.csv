configuration,threads,peak_mb,run,date,reason
base,3,11474,memory-1,2026-12-24,
final,3,12064,memory-1,2026-12-24,
final_spares,3,11786,memory-1,2026-12-24,
final_lp,3,13722,memory-1,2026-12-24,
final_fast,3,final_lp + 10%,none,,"Not yet measured. Its layout is about the size of final_lp's (45,500 cells), so final_lp's peak plus a 10% margin stands in until a sign-off run measures it."
final_fast,7,18225,t05,2026-12-24,
