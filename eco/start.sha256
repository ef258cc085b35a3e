3c5c217fb5a26971a260702ac29389cb10a82dd90f3362d478d26186b42c60b8  9_final.def
ce5cf1d5cc41fb6453422a8fb7dcb8a429f51c41ae4e27f246cf11be7f1de7bc  9_final.v
