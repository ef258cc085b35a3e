2e37b18b50a10d89792eaf012dc751d9e015c3d9583e9f46e2bdd038f58b1c52  9_final.def
00259390fd862e59758d9d2458cc4966a971ea56c9c5c9af95a22df392935c69  9_final.v
