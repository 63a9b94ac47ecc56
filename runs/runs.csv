run,date,stage,WNS,TNS,hold,overflow,DRC count,area,cells
001-top-first-placement,2026-12-23,place,0.000,0.000,-0.004,147,,2393,14294
002-top-band-fences,2026-12-23,place,-0.576,-26.841,-0.020,464,,2447,14501
003-top-outline-from-partition,2026-12-23,place,0.000,0.000,-0.004,39,,2365,13986
004-top-supply-mesh,2026-12-23,place,0.000,0.000,-0.004,65,,2365,13986
101-unit-synthesis,2026-12-23,synthesis,0.002,0.000,,,,804.6,5224
102-unit-macro-ties,2026-12-23,place,-0.039,-0.342,-0.047,2083,,,
103-unit-macro-row,2026-12-23,place,0.036,0.000,-0.058,138,,956.1,6309
104-unit-checks,2026-12-23,place,0.036,0.000,-0.058,138,,956.1,6309
005-top-new-partition-outline,2026-12-23,place,0.000,0.000,-0.004,1217,,2396,14573
006-top-west-band-and-channel,2026-12-23,place,0.000,0.000,-0.004,5,,2403,14293
007-top-channel-crossing,2026-12-23,place,0.000,0.000,-0.006,12,,2377,14063
008-top-scan,2026-12-23,place,-0.021,-0.021,-0.007,26,,2639,14505
009-top-clock-tree,2026-12-23,cts,0.000,0.000,0.010,,,2780,15803
010-top-route,2026-12-23,route,0.000,0.000,0.006,9,0,2872,17354
011-top-constraints-after-tree,2026-12-23,route,0.000,0.000,0.006,9,0,2872,17354
105-unit-clock-tree,2026-12-24,cts,0.015,0.000,0.010,,,,
106-unit-route,2026-12-24,route,0.028,0.000,0.011,9,0,1086.6,7340
107-unit-first-signoff,2026-12-24,signoff,0.029,0.000,0.003,6,0,1087.8,7306
108-unit-signoff-taps,2026-12-24,signoff,0.029,0.000,0.012,9,0,1094.3,7472
012-top-partition-views,2026-12-24,route,0.000,0.000,0.008,1171,0,3417,22249
109-unit-signoff-pass,2026-12-24,signoff,0.029,0.000,0.012,9,0,1094.3,7472
013-top-first-signoff,2026-12-24,signoff,0.067,0.000,0.009,,367,3417,22249
014-top-grid-stacks,2026-12-24,signoff,0.077,0.000,0.009,1798,0,3433,22417
015-top-second-signoff,2026-12-24,signoff,0.077,0.000,0.009,1798,0,3433,22417
016-top-seventh-chain-and-mesh,2026-12-24,signoff,0.085,0.000,0.008,714,0,3482,22675
110-unit-signoff-again,2026-12-24,signoff,0.029,0.000,0.012,9,0,1094.3,7472
111-unit-wide-straps,2026-12-24,signoff,0.041,0.000,0.006,,0,1072.7,
017-top-gated-branches,2026-12-24,signoff,0.127,0.000,0.007,559,0,3533,
112-unit-array-vias,2026-12-24,signoff,0.047,0.000,-0.003,3,0,1073.8,
113-unit-hold-margin,2026-12-24,signoff,0.045,0.000,0.012,3,0,1077.1,7325
018-top-signoff-pass,2026-12-24,signoff,0.070,0.000,0.010,268,0,3619,24126
019-make-signoff-clean,2026-12-24,signoff,0.070,0.000,0.010,268,0,3619,24126
020-twelve-slots,2026-12-24,synthesis,-0.030,-1.221,,,,12172,37817
021-top-twelve-slots,2026-12-24,route,0.048,0.000,0.011,13,0,3648,21147
115-unit-twelve-slots,2026-12-24,signoff,0.052,0.000,0.013,0,0,1204.4,7796
022-top-signoff-twelve-slots,2026-12-24,signoff,0.062,0.000,0.009,13,0,3648,21145
023-make-signoff-twelve-slots,2026-12-24,signoff,0.062,0.000,0.009,13,0,3648,21145
024-top-global-route,2026-12-24,route,0.057,0.000,0.011,0,0,3705,21951
025-top-signoff-no-overflow,2026-12-24,signoff,0.126,0.000,0.011,0,0,3705,21951
027-release-1.0,2026-12-24,signoff,0.126,0.000,0.011,0,0,3705,21951
028-array-vias-m4,2026-12-24,signoff,0.126,0.000,0.011,0,0,3705,21951
029-release-1.1,2026-12-24,signoff,0.126,0.000,0.011,0,0,3705,21951
032-eco1-saturating-updates,2026-12-24,signoff,0.016,0.000,0.013,0,0,1225,7993
033-release-1.2,2026-12-25,signoff,0.126,0.000,0.011,0,0,3705,21951
116-unit-loop-800ps,2026-12-25,place,0.045,0.000,,,,,5914
034-top-800ps-placement,2026-12-25,place,0.026,0.000,,3,,,15637
117-unit-constraints-800ps,2026-12-25,signoff,0.029,0.000,0.010,,0,1228,8186
035-first-pass-800ps,2026-12-25,signoff,0.049,0.000,0.011,,0,3722,21282
036-second-pass-800ps,2026-12-25,signoff,0.052,0.000,0.009,,0,3752,21220
037-third-pass-800ps,2026-12-25,signoff,0.052,0.000,0.009,,0,3734,21409
038-top-taps-at-tree-net,2026-12-25,signoff,0.056,0.000,0.007,,0,3721,21207
118-unit-taps-at-tree-net,2026-12-25,eco,0.032,0.000,0.010,,,1262,8680
039-fourth-pass-800ps,2026-12-25,signoff,0.063,0.000,0.010,,0,3706,21025
040-release-1.2-rebuilt,2026-12-25,signoff,0.126,0.000,0.011,0,0,3705,21951
041-clean-build-and-release-runs,2026-12-25,signoff,0.063,0.000,0.010,,0,3706,21025
042-reset-from-both-clocks,2026-12-25,function,,,,,,,
043-release-2.0,2026-12-25,signoff,0.063,0.000,0.010,,0,3706,21025
044-r6-sweep-at-minimum,2026-12-25,function,,,,,,,
119-unit-pin-plan,2026-12-25,eco,0.011,0.000,0.010,,0,1271,8679
045-pins-and-spares-first-pass,2026-12-25,signoff,0.029,0.000,0.010,,,,
046-release-2.1,2026-12-25,signoff,0.058,0.000,0.011,,0,3821,22121
047-eco2-bench,2026-12-26,function,,,,,,,
048-release-2.0-rebuilt,2026-12-25,signoff,0.063,0.000,0.010,,0,3706,21025
049-release-2.2,2026-12-26,signoff,0.058,0.000,0.011,,0,3821,22121
050-eco3-core-reset-sync,2026-12-26,signoff,0.058,0.000,0.011,,0,3821,22121
051-release-2.3,2026-12-26,signoff,0.058,0.000,0.011,,0,3821,22121
