99d984e6a8ee99cbd552157b5e4ca99ae6648ae44cc8144be9db094b89360563  9_final.def
70536d38453c7069f9e8b20b3c33df0445aead6a8f5be5a30244573fc2fdd8ac  9_final.v
