/assume (!test_en);/d
