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
