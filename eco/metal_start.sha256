b3fbc3f0e8e4d78ead74c166f94310c237b94485d4e5792138ce5f3dabe82a89  6_final.odb
396f3e38ee98643b7067216ec29478df6e5de658a2ff2cbfdd1a4549b630adee  6_final.def
