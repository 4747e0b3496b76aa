run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,instances
place-01,876d97f,detailed placement,-2.307,-84.047,-0.656,,,734215,
place-02,876d97f,detailed placement,-0.182,-0.182,-0.667,0.0994,,721614,27655
place-03,db9e8e2,detailed placement,0.130,0.000,-0.663,0.0998,,720999,27562
synth-qd4,63d09ca,synthesis,,,,,,498189,17342
synth-qd8,63d09ca,synthesis,,,,,,524201,18179
synth-qd12,63d09ca,synthesis,,,,,,550381,19129
