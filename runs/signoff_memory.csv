configuration,threads,peak_mb,run,date,reason
base,3,15161,signoff-5,2026-12-26,"The highest of its measured peaks: 11,474 MB in memory-1, 12,925 and 15,161 MB in signoff-5."
final,3,14786,signoff-5,2026-12-25,"The highest of its measured peaks: 12,064 MB in memory-1, 14,786 MB in signoff-5 on the mended RTL's layout."
final_spares,3,16832,signoff-5,2026-12-26,"The highest of its measured peaks: 11,786 MB in memory-1, 13,965 MB in release run 4, 14,781 MB and then 16,832 MB in signoff-5, where four runs side by side first ended it by the kernel's memory limit at 2,860 s."
final_lp,3,16688,signoff-5,2026-12-26,"The highest of its measured peaks: 13,722 MB in memory-1, 16,688 MB in signoff-5 on the mended RTL's layout."
final_eco1,3,16400,signoff-5,2026-12-26,"The highest of its measured peaks: 13,783 MB in memory-2, 16,400 MB and 16,119 MB in signoff-5 on the mended RTL's first and second ECO databases."
final_fast,3,14630,memory-2,2026-12-24,"The highest of its measured peaks at 3 threads: 14,630 MB in memory-2 on the layout of run t06, 12,181 MB in release run 4, 13,891 MB in signoff-5 on the mended RTL's layout."
final_fast,7,18225,t05,2026-12-24,"The layout of run t05, before the input buffers moved to their pins (run t06)."
layouts,8,5929,memory-2,2026-12-24,"make layouts from synthesis to the speed grade's last stage, its process tree sampled by the same code as scripts/peak_memory.py; the peak came in the low-power revision's extraction for its last hold repair."
