d8c01eff8775ea5f022eb4d2c371784d
