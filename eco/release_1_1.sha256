896bf447330ad28aebedc8ee83d5055e492b420e521ef5053b1e897de57cbf8e  build/oleander/results/ihp-sg13g2/oleander/eco/6_final.def
451a44040c51e745e60a75ad376cb7f7bb96a44b691ff371a9c0d054a37bd00d  build/oleander/results/ihp-sg13g2/oleander/eco/6_final.odb
