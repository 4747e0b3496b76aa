544918e79b8e3b318b03df3d1ab20a281f6912a2a866406151c4cc02047aeaf7  360895 cells, 30253 nets
