b3668c9732220c5329f8e01ee91fd6c6982e3e11c6612fc1ca7a322b9c4c310a  9_final.def
d602c54ffd19183e26750810ddf32114a6da49d2c250872c7418cfba55fa394e  9_final.v
