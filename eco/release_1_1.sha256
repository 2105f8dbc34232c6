65e755f61b4b7095d89ebcb4c4e6c75f64142081d739e8393f87ddeaebaebd40  build/flow/6_final.def
f671560387193758c3a56f121cc238c04e848e849b78ac7b35f235480f1d6a9b  build/flow/6_final.gds
d0bfc9048d0645881875e1e5082f7e9aefcbfa3bd3d30fb86261a3e0e6f4b588  build/flow/6_final.v
