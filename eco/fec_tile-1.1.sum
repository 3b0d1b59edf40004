e6fdce6bcc35579e8dbdd5714a82914e
