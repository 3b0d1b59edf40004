4ddd5904742106f397094c6df366a83a
